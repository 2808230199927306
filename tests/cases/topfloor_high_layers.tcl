# ============================================================================
# topfloor_high_layers.tcl  Top settings with signals on the mesh layers
# ============================================================================
# The floorplan check must refuse signal routing on M8 and M9, which carry
# power alone.

set slice_master         qsf_slice
set pair_count           4
set grid_y               2.16
set slice_halo           1.08
set pin_layer            M5
set route_layers         M2-M9
set clock_layers         M4-M7
