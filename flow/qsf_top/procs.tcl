# ============================================================================
# procs.tcl  Top views, fences and path reports
# ============================================================================

source flow/lib/stage.tcl

# The kit's views and the slice's, at one corner or as scenes by corner.
proc top_read_views {{corners SS}} {
    global slice_lef slice_views
    stage_read_views $corners
    read_lef $slice_lef
    foreach corner $corners {
        set view $slice_views/qsf_slice_[string tolower $corner].lib
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $view
        } else {
            read_liberty $view
        }
    }
}

# Settings of the layout tool's own, which the build passes in FLOW_HOOK.
proc top_tool_settings {} {
    if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
        uplevel #0 [list source $::env(FLOW_HOOK)]
    }
}

proc top_open {name {corners SS}} {
    global stage_dir
    top_read_views $corners
    read_db $stage_dir/$name.odb
    set ::clock_tree_built [expr {[scan $name %d] >= 7}]
    stage_settings
    top_tool_settings
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Registers whose names match the patterns, and the gates on the paths
# among them. A path may also start or end at a slice pin or a register
# that matches the end patterns, as long as its other end is in the set.
# Gates at the edge of the set join when every input comes from it or
# every load lies in it.
proc top_cells_around {patterns {end_patterns {}} {slice_ends 0}} {
    set block   [ord::get_db_block]
    set members {}
    set ends    {}
    set gates   {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isBlock]} {
            if {$slice_ends} { dict set ends $inst 1 }
            continue
        }
        if {[regexp {^(TAP|TIE)} $master]} continue
        if {[regexp {^(SDF|DFF|DLL)} $master]} {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { dict set members $inst 1 }
            }
            foreach pattern $end_patterns {
                if {[string match $pattern [$inst getName]]} { dict set ends $inst 1 }
            }
        } else {
            lappend gates $inst
        }
    }

    # Drivers and loads of every gate, and for each gate whether a register
    # of the set (inner) or an end lies behind it (from) and ahead of it
    # (to). The flags are relaxed until they settle.
    set is_gate {}
    foreach gate $gates { dict set is_gate $gate 1 }
    foreach gate $gates {
        set drivers($gate) {}
        set loads($gate)   {}
        foreach side {from_inner from_end to_inner to_end} { set ${side}($gate) 0 }
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                lappend drivers($gate) [expr {$driver eq "NULL" ? "port" : [$driver getInst]}]
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} { lappend loads($gate) [$load getInst] }
                }
                if {[llength [$net getBTerms]]} { lappend loads($gate) port }
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach gate $gates {
            foreach {list_name inner_flag end_flag} {drivers from_inner from_end loads to_inner to_end} {
                foreach other [set ${list_name}($gate)] {
                    set inner [expr {[dict exists $members $other] || ([dict exists $is_gate $other] && [set ${inner_flag}($other)])}]
                    set end   [expr {[dict exists $ends $other] || ([dict exists $is_gate $other] && [set ${end_flag}($other)])}]
                    if {$inner && ![set ${inner_flag}($gate)]} {
                        set ${inner_flag}($gate) 1
                        set changed 1
                    }
                    if {$end && ![set ${end_flag}($gate)]} {
                        set ${end_flag}($gate) 1
                        set changed 1
                    }
                }
            }
        }
    }
    foreach gate $gates {
        set from [expr {$from_inner($gate) || $from_end($gate)}]
        set to   [expr {$to_inner($gate) || $to_end($gate)}]
        if {$from && $to && ($from_inner($gate) || $to_inner($gate))} {
            dict set members $gate 1
        }
    }

    # Gates at the edge of the set
    set added 1
    while {$added} {
        set added 0
        foreach gate $gates {
            if {[dict exists $members $gate]} continue
            set inputs_inside 1
            foreach driver $drivers($gate) {
                if {![dict exists $members $driver]} { set inputs_inside 0 }
            }
            set loads_inside [expr {[llength $loads($gate)] > 0}]
            foreach load $loads($gate) {
                if {![dict exists $members $load]} { set loads_inside 0 }
            }
            if {($inputs_inside && [llength $drivers($gate)]) || $loads_inside} {
                dict set members $gate 1
                incr added
            }
        }
    }
    dict keys $members
}

# The return arbiters and the stations join their fences, the arbiters'
# gates first because they lie between station registers too. Every other
# cell but the spine's own registers joins the south strip.
# The spine register that drives every input of a gate, such as the inverter
# behind a scan flop's QN, or nothing. Such a gate stays with its register.
proc top_spine_follower {inst} {
    global spine_pattern
    set source {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match $spine_pattern [[$other getInst] getName]]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ($source ne "" && $source ne $driver)} {
            return {}
        }
        set source $driver
    }
    return $source
}

proc top_fill_groups {} {
    global station_pattern return_patterns spine_pattern
    set block [ord::get_db_block]
    foreach {name cells} [list return  [top_cells_around $return_patterns $station_pattern 1] \
                               station [top_cells_around $station_pattern]] {
        set group [$block findGroup $name]
        foreach inst $cells {
            if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
        }
    }
    set strip [$block findGroup strip]
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
        if {[string match $spine_pattern [$inst getName]]} continue
        if {[llength [top_spine_follower $inst]]} continue
        $strip addInst $inst
    }
    foreach group [$block getGroups] {
        puts "[$group getName] fence: [llength [$group getInsts]] cells"
    }
}

# The tree builder puts its buffers only where no fence stands, so the fences
# are taken down while the tree is built and repaired, and put up again with
# their members; each new cell then joins the fence in which it stands.
proc top_open_fences {} {
    global top_fences
    set block [ord::get_db_block]
    set top_fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        lappend top_fences [list [$group getName] [$region getRegionType] $boxes \
            [lmap inst [$group getInsts] {$inst getName}]]
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    puts "fences down: [llength $top_fences]"
}

proc top_close_fences {} {
    global top_fences
    set block [ord::get_db_block]
    foreach fence $top_fences {
        lassign $fence name type boxes insts
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        foreach box $boxes { odb::dbBox_create $region {*}$box }
        set group [odb::dbGroup_create $region $name]
        # Repair may have removed a member.
        foreach member $insts {
            set inst [$block findInst $member]
            if {$inst ne "NULL"} { $group addInst $inst }
        }
    }
    top_join_regions
}

# Cells that the repairs add join the region in which they stand, so that
# legalizing keeps them there.
proc top_join_regions {} {
    set block   [ord::get_db_block]
    set boxes   {}
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach item $boxes {
            lassign $item group x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "region join: $joined cells"
}

# ----------------------------------------------------------------------------
# Cells of the top
# ----------------------------------------------------------------------------
# The top's own cells, without the slices, taps, end caps and fillers, by
# fence.

# ----------------------------------------------------------------------------
# Reset pipe up the spine
# ----------------------------------------------------------------------------
# The pipe's three stages to each pair are free cells, and global placement
# packs all twelve at the spine base, which leaves 600 um of wire from the
# last stage to the far pair's slices (643 ps of the 611 ps input budget at
# slice 7 in flat timing). Stage k of a pair is moved to (k + 1) / 3 of the
# way from its first stage's driver to the pair's core_rst_n pins, on the
# spine's centre line, ahead of legalisation, with the gates that only it
# drives (the inverter behind its QN).

proc top_spread_reset_pipe {} {
    global pair_count
    set block [ord::get_db_block]
    for {set pair 0} {$pair < $pair_count} {incr pair} {
        set first [$block findInst "reset_pipe\\\[[expr {3 * $pair}]\\\]\$_DFF_P_"]
        if {$first eq "NULL"} {
            error "reset pipe stage 0 of pair $pair not found"
        }
        set driver_y [lindex [[$first findITerm D] getAvgXY] 2]
        set pins {}
        foreach slice [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            lappend pins [lrange [[[$block findInst u_slice$slice] findITerm core_rst_n] getAvgXY] 1 2]
        }
        lassign [lindex $pins 0] x0 y0
        lassign [lindex $pins 1] x1 y1
        set spine_x [expr {($x0 + $x1) / 2}]
        set pin_y   [expr {($y0 + $y1) / 2}]
        for {set stage 0} {$stage < 3} {incr stage} {
            set inst [$block findInst "reset_pipe\\\[[expr {3 * $pair + $stage}]\\\]\$_DFF_P_"]
            if {$inst eq "NULL"} {
                error "reset pipe stage $stage of pair $pair not found"
            }
            set y [expr {round($driver_y + ($stage + 1) / 3.0 * ($pin_y - $driver_y))}]
            $inst setLocation [expr {round($spine_x)}] $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set gate [$load getInst]
                    if {$gate ne $inst && [top_spine_follower $gate] eq $inst} {
                        $gate setLocation [expr {round($spine_x)}] $y
                        $gate setPlacementStatus PLACED
                    }
                }
            }
        }
    }
}

proc top_report_cells {name} {
    global report_dir kit_fill
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count {}
    set area  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isBlock] || [string match TAP* [$master getName]]} continue
        set filler 0
        foreach pattern $kit_fill {
            if {[string match $pattern [$master getName]]} { set filler 1 }
        }
        if {$filler} continue
        set group [$inst getGroup]
        set where [expr {$group eq "NULL" ? "spine" : [$group getName]}]
        if {![dict exists $area $where]} {
            dict set area $where 0.0
        }
        dict incr count $where
        dict set area $where [expr {[dict get $area $where] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set out [open $report_dir/${name}_cells.txt w]
    set total_count 0
    set total_area  0.0
    foreach where [lsort [dict keys $count]] {
        puts $out [format "%-10s %8d cells %10.1f um2" $where [dict get $count $where] [dict get $area $where]]
        incr total_count [dict get $count $where]
        set total_area [expr {$total_area + [dict get $area $where]}]
    }
    puts $out [format "%-10s %8d cells %10.1f um2" total $total_count $total_area]
    close $out
}

# ----------------------------------------------------------------------------
# Clock arrival at the top's registers and inside the slices
# ----------------------------------------------------------------------------
# A slice's own registers see its pin's arrival plus its insertion, which
# its view gives as clock tree paths: the mean of the shortest and longest
# rising one at the sharpest slew is taken.

proc top_view_insertion {clock corner} {
    global slice_views
    set file [open $slice_views/qsf_slice_[string tolower $corner].lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock\")" $text]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $start]
        if {$start < 0 || $at < 0
                || ![regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([-0-9.eE]+)} $text -> value]} {
            error "no $kind on $clock in the slice's $corner view"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

proc top_report_latency {name} {
    global report_dir slice_master
    set out [open $report_dir/${name}_latency.txt w]
    puts $out [format "%-6s %-9s %-24s %9s %9s %9s" scene clock sinks mean_ps min_ps max_ps]
    foreach scene [lmap item [sta::scenes] {$item name}] {
        foreach clock [lmap item [all_clocks] {get_name $item}] {
            set times {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                if {[get_property [$pin instance] is_macro]} continue
                set time [clock_latency $pin $scene $clock]
                if {$time ne ""} { lappend times $time }
            }
            puts $out [format "%-6s %-9s %-24s %9.1f %9.1f %9.1f" $scene $clock "top registers" \
                [clock_mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            set insertion [top_view_insertion $clock $scene]
            foreach inst [get_cells -filter "ref_name == $slice_master"] {
                set time [clock_latency [get_pins [get_full_name $inst]/$clock] $scene $clock]
                if {$time eq ""} continue
                set inside [expr {$time + $insertion}]
                puts $out [format "%-6s %-9s %-24s %9.1f %9.1f %9.1f" $scene $clock \
                    "[get_full_name $inst] inside" $inside $inside $inside]
            }
        }
    }
    close $out
}

# ----------------------------------------------------------------------------
# Worst paths with their wire
# ----------------------------------------------------------------------------
# Wire is the sum of the straight distances from each driver pin to the pin
# that it drives on the path, which is what a repeated wire has to cover.

proc top_pin_drives {pin} {
    set direction [get_property $pin direction]
    expr {[$pin is_top_level_port] ? $direction eq "input" : $direction eq "output"}
}

proc top_pin_location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2
}

proc top_report_paths {name count} {
    global report_dir
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set out  [open $report_dir/${name}_paths.txt w]
    puts $out [format "%9s  %6s  %8s  %-44s  %s" slack stages wire_um start end]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set pins  [lreverse [[$path path] pins]]
        set start [$path startpoint]
        set pins  [lrange $pins [lsearch -exact $pins $start] end]
        set cells {}
        set wire  0.0
        set last  {}
        foreach pin $pins {
            set here [top_pin_location $pin]
            if {[top_pin_drives $pin]} {
                set last $here
            } elseif {[llength $last] && [llength $here]} {
                set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
                set last {}
            }
            if {[$pin is_top_level_port]} continue
            set inst [get_full_name [$pin instance]]
            if {$inst ni $cells} { lappend cells $inst }
        }
        puts $out [format "%9.1f  %6d  %8.1f  %-44s  %s" [sta::time_sta_ui [$path slack]] \
            [expr {max([llength $cells] - 2, 0)}] [expr {$wire / $dbu}] \
            [get_full_name $start] [get_full_name [$path endpoint]]]
    }
    close $out
}
