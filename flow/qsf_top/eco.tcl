# ============================================================================
# eco.tcl  qsf_top settings of the routed ECO
# ============================================================================

set eco_input            10_detail_route
set eco_rounds           3

# Margins of the repair. It starts only where a check fails, and small
# margins keep the change small.
set eco_setup_margin     5
set eco_hold_margin      5
set eco_slew_margin      10
set eco_cap_margin       10
