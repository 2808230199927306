# ============================================================================
# report_timing.tcl  Routed slice timing for one mode and corner
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/clocks.tcl

set stage   $::env(FLOW_STAGE)
set corner  $::env(FLOW_CORNER)
set mode    $::env(FLOW_MODE)
set name    ${stage}_${mode}_[string tolower $corner]

stage_read_views $corner
read_db $stage_dir/$stage.odb
set ::clock_tree_built 1
read_sdc [dict get $design_modes $mode]
source $kit_dir/setRC.tcl
read_spef $stage_dir/$stage.spef

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc count_violators {kind} {
    with_output_to_variable text {report_check_types -$kind -violators}
    regexp -all -line {VIOLATED} $text
}

proc failing_ends {side} {
    llength [find_timing_paths -path_delay $side -slack_max -0.0001 -group_path_count 100000 \
        -endpoint_path_count 1]
}

set summary [open $report_dir/${name}.txt w]
puts $summary [format "%-16s %s" stage $stage]
puts $summary [format "%-16s %s" mode $mode]
puts $summary [format "%-16s %s" corner $corner]
puts $summary [format "%-16s %10.1f ps" setup_wns [worst_slack -max]]
puts $summary [format "%-16s %10.1f ps" setup_tns [total_negative_slack -max]]
puts $summary [format "%-16s %10d" setup_fails [failing_ends max]]
puts $summary [format "%-16s %10.1f ps" hold_wns [worst_slack -min]]
puts $summary [format "%-16s %10.1f ps" hold_tns [total_negative_slack -min]]
puts $summary [format "%-16s %10d" hold_fails [failing_ends min]]

# Limits hold on nets under case analysis too, so they are counted with the
# held ports free.
stage_free_held_ports
foreach kind {max_slew max_capacitance max_fanout} {
    puts $summary [format "%-16s %10d" $kind [count_violators $kind]]
}
close $summary

# ----------------------------------------------------------------------------
# Details
# ----------------------------------------------------------------------------

set details $report_dir/${name}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $details
read_sdc [dict get $design_modes $mode]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $details
report_checks -path_delay min -group_path_count 10 -digits 1 >> $details
report_clock_skew >> $details
clock_report $report_dir/${name}_clocks.txt
