# ============================================================================
# top_slew.sdc  Slew bar of the ECO'd top, both modes
# ============================================================================
# Times in ps. Read after the mode's own constraints.

# ECO 1 keeps every slew 10% under the kit's 320 ps, and sign-off holds the
# top to it. flow/eco/top_slew.tcl repairs against the same bar.
set_max_transition 288 [current_design]
