# ============================================================================
# eco.tcl  qsf_top settings of the routed ECO
# ============================================================================

set eco_input            10_detail_route
set eco_rounds           3

# Margins of the repair. It starts only where a check fails, and small
# margins keep the change small.
set eco_setup_margin     5

# Hold at the top's ports reads better here than at sign-off: on top-r11 the
# path from scan_in[17] had +1.8 ps here and -6.3 ps in sign-off (shift, FF;
# run top-s4), where both clock arrivals read about 30 ps later and their
# skew 8.1 ps larger. Hold is therefore repaired below 12 ps, to 15 ps.
set eco_hold_below       12
set eco_hold_margin      15

# Sign-off read the top's slews up to 18% higher than this tool's extraction
# does (load_slew47845/A: 290.8 ps against 247.0, run top-s9). The top keeps
# its slews 10% under the kit's 320 ps at sign-off, 288 ps, so the repair
# holds them to 240 ps here and sizes for 5% under that.
set eco_slew_bar         240
set eco_slew_margin      5
set eco_cap_margin       10
