# ============================================================================
# synth.tcl  Synthesis of one level for the gatesyn flow
# ============================================================================

source flow/lib/kit.tcl

set top        $::env(SYNTH_TOP)
set out        $::env(SYNTH_OUT)
set sdc        $::env(SYNTH_SDC)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach liberty [kit_liberty SS] {
    read_liberty $liberty
}
set_dont_use $kit_dont_use
set_tie_cells -high $kit_tie_high -low $kit_tie_low
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and count, so the scan swap finds every
# flop and the equivalence check pairs them with the RTL.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages

write_netlist $out/$top.v
report_results -power       > $out/results.txt
report_cell_usage -flat     > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
