# ============================================================================
# top_eco.tcl  Layout tool settings of the top's routed ECO
# ============================================================================

# Setup repair on the routed top changes a few cells at a time, each timed,
# and moves no cell. On a first trial of run top-r14, the ECO's second
# round closed -1.0 ps with 1,184 buffers, and detailed routing then left
# 4,261 violations.
set eco_setup_options {-few_cells -skip_cell_moves}
