# ============================================================================
# sliceviews_dropped_pin.sed  Slice abstract without its cmp_ready pin
# ============================================================================
# Applied to the written LEF, so the case follows the layout.

/^ *PIN cmp_ready$/,/^ *END cmp_ready$/d
