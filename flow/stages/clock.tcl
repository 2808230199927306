# ============================================================================
# clock.tcl  Stage 7: clock trees, then repair against them
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/clocks.tcl

stage_open 6_place_repair {SS FF}
estimate_parasitics -placement

source flow/$::env(FLOW_BLOCK)/clock.tcl

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $design_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
stage_report_timing 7_clock
clock_report $report_dir/7_clock_clocks.txt
report_clock_skew
report_design_area

stage_save 7_clock
