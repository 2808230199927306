# ============================================================================
# place_repair.tcl  Stage 6: setup repair on the legal placement
# ============================================================================
# The repair runs in a session of its own. In the session that had just
# buffered and legalized, it took the target to be out of reach after its
# first steps and stopped at -158 ps, against -24 ps from a fresh start.

source flow/lib/stage.tcl

stage_open 5_detail_place
estimate_parasitics -placement

repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report_timing 6_place_repair
report_design_area

stage_save 6_place_repair
