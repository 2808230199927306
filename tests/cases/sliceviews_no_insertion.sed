# ============================================================================
# sliceviews_no_insertion.sed  Fast slice timing view without late insertion
# ============================================================================
# The top balances its clock tree to this delay. Applied to the written FF
# view.

s/timing_type : max_clock_tree_path;/timing_type : min_clock_tree_path;/
