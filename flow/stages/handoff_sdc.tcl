# ============================================================================
# handoff_sdc.tcl  Routed block constraints of one mode, written out
# ============================================================================

set mode     $::env(FLOW_MODE)
set out      $::env(FLOW_OUT)
set readback [expr {[info exists ::env(FLOW_READBACK)] && $::env(FLOW_READBACK)}]

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------
# The top reads the slice's views beside the kit's.

if {$::env(FLOW_BLOCK) eq "qsf_top"} {
    source flow/qsf_top/procs.tcl
    top_read_views SS
} else {
    source flow/lib/stage.tcl
    stage_read_views SS
}
read_db $stage_dir/11_final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from a register's clock arrival, which the sign-off
# helper picks on the routed tree. The file is written back by the timer, so
# the hand-off names that register and needs no helper. A second session
# reads the written file alone, and both must time the block alike.

set ::clock_tree_built 1
if {$readback} {
    read_sdc $out
} else {
    read_sdc [dict get $design_modes $mode]
    write_sdc -digits 4 $out
}

# ----------------------------------------------------------------------------
# Worst slack on the parasitics
# ----------------------------------------------------------------------------

source $kit_dir/setRC.tcl
read_spef $stage_dir/11_final.spef
puts [format "handoff_sdc %s %s: setup %.2f ps, hold %.2f ps" $design $mode \
    [worst_slack -max] [worst_slack -min]]
