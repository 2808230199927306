# ============================================================================
# sliceviews_lib_dropped_pin.sed  Slice timing view without bit 5 of req_data
# ============================================================================
# Applied to a written Liberty view, so the case follows the layout.

/^ *pin("req_data\[5\]") {$/,/^    }$/d
