# ============================================================================
# placed_bad_name.sdc  Slice constraints with a port name that matches nothing
# ============================================================================

source constraints/qsf_slice.sdc
set_load 4 [get_ports req_dta*]
