# ============================================================================
# top_floorplan.tcl  Top stage 1: die, slices, pins, taps and grid
# ============================================================================

source flow/qsf_top/procs.tcl

top_read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
set ::clock_tree_built 0
stage_settings
top_tool_settings

source flow/$::env(FLOW_BLOCK)/floorplan.tcl

stage_save 1_floorplan
