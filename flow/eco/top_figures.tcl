# ============================================================================
# top_figures.tcl  Slew, setup and hold of a routed top, one scene
# ============================================================================

source flow/qsf_top/procs.tcl

set odb_file    $::env(ECO_ODB)
set spef_file   $::env(ECO_SPEF)
set out_file    $::env(ECO_FIGURES)
set mode        $::env(FLOW_MODE)
set corner      $::env(FLOW_CORNER)
set slew_bar    288

top_read_views $corner
read_db $odb_file
set ::clock_tree_built 1
read_sdc [dict get $design_modes $mode]
source $kit_dir/setRC.tcl
read_spef $spef_file

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set figures [dict create]
dict set figures setup_wns [format %.1f [worst_slack -max]]
dict set figures hold_wns  [format %.1f [worst_slack -min]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -digits 1

# ----------------------------------------------------------------------------
# Slew against the ECO's bar
# ----------------------------------------------------------------------------
# Limits hold on nets under case analysis too, so the held ports are freed.

stage_free_held_ports
set_max_transition $slew_bar [current_design]
with_output_to_variable text {report_check_types -max_slew -digits 1}
puts $text
regexp -line {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \((MET|VIOLATED)\)} $text -> worst_pin worst_slew
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
puts $text
dict set figures worst_slew      $worst_slew
dict set figures worst_slew_pin  $worst_pin
dict set figures pins_over_bar   [regexp -all -line {\(VIOLATED\)} $text]

set out [open $out_file w]
dict for {name value} $figures {
    puts $out [format "%-16s %s" $name $value]
}
close $out
