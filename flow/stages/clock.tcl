# ============================================================================
# clock.tcl  Stage 7: clock trees, then repair against them
# ============================================================================

source flow/lib/stage.tcl

stage_open 6_place_repair
estimate_parasitics -placement

source flow/$::env(FLOW_BLOCK)/clock.tcl

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $design_sdc
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report_timing 7_clock
report_clock_skew
report_design_area

stage_save 7_clock
