# ============================================================================
# top_global_place.tcl  Top stage 3: fences filled, global placement
# ============================================================================

source flow/qsf_top/procs.tcl

top_open 2_scan_swap
top_budget_slices

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The scan swap rebuilt every flop, so the groups are filled here.

top_fill_groups

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The placer's own buffers would join no fence, so the repairs of the later
# stages buffer instead.
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0

estimate_parasitics -placement
report_design_area
stage_save 3_global_place
