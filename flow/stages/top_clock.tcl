# ============================================================================
# top_clock.tcl  Top stage 7: clock trees, then repair against them
# ============================================================================

source flow/qsf_top/procs.tcl
source flow/lib/clocks.tcl

top_open 6_place_repair {SS FF}
estimate_parasitics -placement

# The fences come down while the tree is built. With them up, the tree of
# run top-r5 stood packed in the spine's rows beside the slices at the
# spine's base, where sign-off found the supply's largest drop (run top-s1),
# and the strip's registers were clocked from outside their fence. They go
# up again before repair, which would otherwise move their members away.
top_open_fences
source flow/$::env(FLOW_BLOCK)/clock.tcl
top_close_fences

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again, and the port delays are moved
# to the flat reference as far as it lies from the top's.
set ::clock_tree_built 1
read_sdc $design_sdc
top_budget_slices {SS FF}
estimate_parasitics -placement
top_flat_reference {SS SS FF FF}

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
top_join_regions
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
stage_report_timing 7_clock
top_report_paths 7_clock 40
top_report_cells 7_clock
top_report_latency 7_clock
report_clock_skew
report_design_area

stage_save 7_clock
