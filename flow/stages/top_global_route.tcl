# ============================================================================
# top_global_route.tcl  Top stage 9: global routes, repair on their wires
# ============================================================================

source flow/qsf_top/procs.tcl
source flow/lib/clocks.tcl

top_open 8_shift_hold {SS FF}
top_budget_slices {SS FF}

# The port delays move to the flat reference by the tree's placement
# estimate. Estimated from the global routes the tree reads far slower: on
# a first trial of run top-r14 the top's registers read a mean of 973 ps at
# SS there, against 784 ps by the placement estimate, and the move came out
# at 66 ps, where the extracted wires of run top-r13 gave 25.5 ps.
estimate_parasitics -placement
top_flat_reference {SS SS FF FF}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Overflow stops the stage here, ahead of detailed routing.

global_route -congestion_report_file $report_dir/9_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# Slews are held to 240 ps, 25% under the kit's 320 ps: sign-off read the
# top's slews up to 18% higher than this tool does (run top-s9), and the top
# keeps 10% under the limit at sign-off.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 15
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
