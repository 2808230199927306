# ============================================================================
# topviews_lib_dropped_pin.sed  Top timing view without bit 3 of hp1_snp_data
# ============================================================================
# Applied to a written Liberty view, so the case follows the layout.

/^ *pin("hp1_snp_data\[3\]") {$/,/^    }$/d
