# ============================================================================
# stage.tcl  Views, settings and saving for every layout stage
# ============================================================================

source flow/lib/kit.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

set stage_dir  $::env(FLOW_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

# One corner, or the slow and fast corners as two scenes named by corner.
proc stage_read_views {{corners SS}} {
    global kit_tech_lef kit_cell_lefs
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    foreach corner $corners {
        foreach liberty [kit_liberty $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $liberty
            } else {
                read_liberty $liberty
            }
        }
    }
}

# Stages from the clock tree on have propagated clocks, and their port budgets
# count from the registers' mean clock arrival.
proc stage_has_tree {name} {
    regexp {^(\d+)_} $name -> number
    expr {$number >= 7}
}

# Session settings that the database does not keep.
proc stage_settings {} {
    global design_sdc kit_dir kit_dont_use route_layers clock_layers
    read_sdc $design_sdc
    source $kit_dir/setRC.tcl
    set_dont_use $kit_dont_use
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $route_layers -clock $clock_layers
    }
}

# Repair leaves nets held by case analysis alone, but their slew and load
# still count at sign-off: the scan enable tree broke the slew limit by 60 ps.
# The held ports are freed for the repair and the constraints read again.
proc stage_free_held_ports {} {
    global held_ports
    foreach port $held_ports {
        unset_case_analysis [get_ports $port]
    }
}

proc stage_hold_ports_again {} {
    global design_sdc
    read_sdc $design_sdc
}

proc stage_repair_design {args} {
    stage_free_held_ports
    repair_design {*}$args
    stage_hold_ports_again
}

proc stage_open {name {corners SS}} {
    global stage_dir
    stage_read_views $corners
    read_db $stage_dir/$name.odb
    set ::clock_tree_built [stage_has_tree $name]
    stage_settings
}

# The router's own check of the wiring as it stands; the count of markers.
proc stage_route_violations {file} {
    drt::check_drc -output_file $file
    set count 0
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}

proc stage_save {name} {
    global stage_dir
    write_def $stage_dir/$name.def
    write_verilog $stage_dir/$name.v
    write_db $stage_dir/$name.odb
}

# Setup and hold over the corners loaded, with the worst paths by levels of
# logic.
proc stage_report_timing {name} {
    global report_dir
    set file $report_dir/${name}_timing.txt
    set paths [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
    set out [open $file w]
    puts $out [format "%-12s %10.1f ps" "setup_wns" [worst_slack -max]]
    puts $out [format "%-12s %10.1f ps" "setup_tns" [total_negative_slack -max]]
    puts $out [format "%-12s %10.1f ps" "hold_wns" [worst_slack -min]]
    puts $out ""
    puts $out [format "%9s  %6s  %-40s  %s" slack levels start end]
    foreach path $paths {
        set pins  [lreverse [[$path path] pins]]
        set start [$path startpoint]
        set pins  [lrange $pins [lsearch -exact $pins $start] end]
        set cells {}
        foreach pin $pins {
            if {[$pin is_top_level_port]} continue
            set inst [get_full_name [$pin instance]]
            if {$inst ni $cells} { lappend cells $inst }
        }
        puts $out [format "%9.1f  %6d  %-40s  %s" [sta::time_sta_ui [$path slack]] \
            [expr {max([llength $cells] - 2, 0)}] [get_full_name $start] [get_full_name [$path endpoint]]]
    }
    close $out
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 2 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
