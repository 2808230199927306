# ============================================================================
# global_place.tcl  Stage 3: timing-driven global placement
# ============================================================================

source flow/lib/stage.tcl

stage_open 2_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
stage_save 3_global_place
