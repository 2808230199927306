# ============================================================================
# sliceviews_swapped_pins.sed  Slice abstract with two response bits swapped
# ============================================================================
# Both are outputs, so only the pin order can tell.

s/^\( *\(PIN\|END\) \)rsp_data\[0\]$/\1rsp_data_swap/
s/^\( *\(PIN\|END\) \)rsp_data\[1\]$/\1rsp_data[0]/
s/^\( *\(PIN\|END\) \)rsp_data_swap$/\1rsp_data[1]/
