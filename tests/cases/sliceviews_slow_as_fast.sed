# ============================================================================
# sliceviews_slow_as_fast.sed  Slow slice timing view renamed as the fast one
# ============================================================================
# Stands for a fast view written with the slow corner loaded beside it.
# Applied to the written SS view.

s/^library (qsf_slice_ss)/library (qsf_slice_ff)/
