# ============================================================================
# estimate_top.tcl  Top wires estimated from global routes, for development
# ============================================================================
# Stands in for the top's extraction until the top is routed. The slice is
# a leaf here, so the nets stop at its pins, as in the extracted SPEF.

source flow/lib/kit.tcl

foreach liberty [kit_liberty SS] {
    read_liberty $liberty
}
read_db $::env(FLAT_TOP_DB)
source $kit_dir/setRC.tcl
estimate_parasitics -global_routing -spef_file $::env(FLAT_TOP_SPEF)
