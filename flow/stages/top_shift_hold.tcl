# ============================================================================
# top_shift_hold.tcl  Top stage 8: hold repair in scan shift mode
# ============================================================================
# In shift mode both clocks run in phase at 10 ns, and the ring station's
# registers and the chains' lockup latches meet core registers whose clock
# arrives later. The flops' D pins keep their hold checks there too, so
# those paths are padded here at both corners.

source flow/qsf_top/procs.tcl

set design_sdc [dict get $design_modes shift]
top_open 7_clock {SS FF}
estimate_parasitics -placement
top_flat_reference {SS SS FF FF}

repair_timing -hold -hold_margin $hold_margin
top_join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report_timing 8_shift_hold
report_design_area

stage_save 8_shift_hold
