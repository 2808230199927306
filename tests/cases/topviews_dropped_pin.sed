# ============================================================================
# topviews_dropped_pin.sed  Top abstract without its ring_in_valid pin
# ============================================================================
# Applied to the written LEF, so the case follows the layout.

/^ *PIN ring_in_valid$/,/^ *END ring_in_valid$/d
