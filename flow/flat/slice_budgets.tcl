# ============================================================================
# slice_budgets.tcl  Port budgets of the slice as its constraints set them
# ============================================================================
# The slice's SDC is read on its own netlist before any clock tree, so each
# port delay comes out against its clock alone, one line a port.

source flow/lib/kit.tcl

foreach liberty [kit_liberty SS] {
    read_liberty $liberty
}
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design qsf_slice

set ::clock_tree_built 0
read_sdc $::env(FLAT_SLICE_SDC)
write_sdc -no_timestamp -digits 1 $::env(FLAT_BUDGETS)
