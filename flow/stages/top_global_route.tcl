# ============================================================================
# top_global_route.tcl  Top stage 9: global routes, repair on their wires
# ============================================================================

source flow/qsf_top/procs.tcl
source flow/lib/clocks.tcl

top_open 8_shift_hold {SS FF}
top_budget_slice_outputs {SS FF}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Overflow stops the stage here, ahead of detailed routing.

global_route -congestion_report_file $report_dir/9_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
top_join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_congestion_repair.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report_timing 9_global_route
top_report_paths 9_global_route 40
top_report_cells 9_global_route
top_report_latency 9_global_route
report_design_area

write_guides $stage_dir/9_global_route.guide
stage_save 9_global_route
