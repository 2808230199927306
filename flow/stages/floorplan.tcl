# ============================================================================
# floorplan.tcl  Stage 1: outline, macros, pins, taps and grid
# ============================================================================

source flow/lib/stage.tcl

stage_read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
stage_settings

source flow/$::env(FLOW_BLOCK)/floorplan.tcl

stage_save 1_floorplan
