# ============================================================================
# top_global_route.tcl  Top stage 8: global routes, repair on their wires
# ============================================================================

source flow/qsf_top/procs.tcl
source flow/lib/clocks.tcl

top_open 7_clock {SS FF}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# A route with overflow is kept, so that its congestion can be looked at;
# the overflow is read from the report.

global_route -congestion_report_file $report_dir/8_congestion.rpt -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
top_join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_repair.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report_timing 8_global_route
top_report_paths 8_global_route 40
top_report_cells 8_global_route
top_report_latency 8_global_route
report_design_area

write_guides $stage_dir/8_global_route.guide
stage_save 8_global_route
