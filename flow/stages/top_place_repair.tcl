# ============================================================================
# top_place_repair.tcl  Top stage 6: setup repair on the legal placement
# ============================================================================
# As in the slice, the repair runs in a session of its own, since in the
# session that legalized it gives up early.

source flow/qsf_top/procs.tcl

top_open 5_detail_place
top_budget_slices
estimate_parasitics -placement

repair_timing -setup
top_join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report_timing 6_place_repair
top_report_paths 6_place_repair 40
top_report_cells 6_place_repair
report_design_area

stage_save 6_place_repair
