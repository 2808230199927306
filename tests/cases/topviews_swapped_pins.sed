# ============================================================================
# topviews_swapped_pins.sed  Top abstract with two request bits swapped
# ============================================================================
# Both are inputs, so only the pin order can tell.

s/^\( *\(PIN\|END\) \)hp0_req_data\[0\]$/\1hp0_req_data_swap/
s/^\( *\(PIN\|END\) \)hp0_req_data\[1\]$/\1hp0_req_data[0]/
s/^\( *\(PIN\|END\) \)hp0_req_data_swap$/\1hp0_req_data[1]/
