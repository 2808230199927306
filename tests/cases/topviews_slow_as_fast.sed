# ============================================================================
# topviews_slow_as_fast.sed  Slow timing view renamed as the fast one
# ============================================================================
# Stands for a fast view written with the slow corner loaded beside it,
# which carries the slow clock-to-output. Applied to the written SS view.

s/^library (qsf_top_ss)/library (qsf_top_ff)/
