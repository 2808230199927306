# ============================================================================
# shift_hold.tcl  Stage 8: hold repair in scan shift mode
# ============================================================================
# In shift mode both clocks come in phase, and the ring station's registers
# reach core registers about 270 ps earlier than their clock. The scan flops'
# D pins keep their hold checks there although scan_en selects SI, so those
# paths are padded here, at both corners. Their functional bound of one
# core_clk period leaves room for it.

source flow/lib/stage.tcl

stage_read_views {SS FF}
read_db $stage_dir/7_clock.odb
set ::clock_tree_built 1
set design_sdc [dict get $design_modes shift]
stage_settings
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report_timing 8_shift_hold
report_design_area

stage_save 8_shift_hold
