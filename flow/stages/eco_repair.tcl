# ============================================================================
# eco_repair.tcl  Rounds of repair and routing on a routed database
# ============================================================================
# The stage has opened the routed database, named its modes and set
# eco_legalize.

eco_extract $stage_dir/10_eco.spef
set figures_before [eco_figures]
set figures        $figures_before
set needs          [eco_needs $figures]
set cells_first    [eco_cells]
set rerouted       {}
set round          0

# Only checks that fail start a repair, so that a clean database passes
# through unchanged and a small fault gets a small change.
if {[llength $needs]} {
    remove_fillers
    set cells_first [eco_cells]
}

# A round ends with extracted wires again. On those, the repair of setup
# ends early where a step gains less than it costs, so a large miss takes
# more than one round.
while {[llength $needs] && $round < $eco_rounds} {
    incr round
    puts "ECO round $round repairs: $needs"
    set cells_before [eco_cells]
    set pins_before  [eco_net_pins]

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------

    global_route -start_incremental

    if {"limits" in $needs} {
        stage_repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    if {"setup" in $needs} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {"hold" in $needs} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    eco_lock_unchanged $cells_before
    eval $eco_legalize
    eco_unlock
    check_placement -verbose

    set changes [eco_cell_changes $cells_before [eco_cells]]
    set touched [eco_touched_nets $pins_before [eco_net_pins] $changes]
    puts "ECO round $round nets touched: [llength $touched], wires taken away: [eco_destroy_wires $touched]"
    lappend rerouted {*}$touched

    # ------------------------------------------------------------------------
    # Routing of the touched nets
    # ------------------------------------------------------------------------

    global_route -end_incremental -congestion_report_file $report_dir/10_eco_congestion.rpt

    if {![llength $touched] && ![llength [dict get $changes resized]]} {
        puts "ECO round $round changed nothing"
        break
    }
    if {[llength $touched]} {
        lassign [split $route_layers -] bottom_layer top_layer
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $report_dir/10_eco_route_drc.txt -verbose 1
    }

    set violations [stage_route_violations $report_dir/10_eco_route_check.txt]
    puts "router violations: $violations"
    if {$violations} {
        write_db $stage_dir/10_eco_failed.odb
        error "$violations router violations remain after ECO round $round"
    }
    set antenna_faults [check_antennas -report_file $report_dir/10_eco_antenna.txt]
    if {$antenna_faults} {
        error "$antenna_faults antenna violations on the wires of ECO round $round"
    }

    eco_extract $stage_dir/10_eco.spef
    set figures [eco_figures]
    set needs   [eco_needs $figures]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set changes  [eco_cell_changes $cells_first [eco_cells]]
set rerouted [lsort -unique $rerouted]
set changed  [expr {[llength $rerouted] + [llength [dict get $changes resized]]}]
if {!$round} {
    set note "nothing to fix, design unchanged"
} elseif {!$changed} {
    set note "repair found no change, design unchanged"
} elseif {[llength $needs]} {
    set note "[join $needs {, }] still failing after $round [expr {$round > 1 ? "rounds" : "round"}]"
} else {
    set note "repaired in $round [expr {$round > 1 ? "rounds" : "round"}]"
}
eco_report $report_dir/10_eco.txt $figures_before [expr {$round ? $figures : {}}] \
    $changes $rerouted $note
stage_report_timing 10_eco
