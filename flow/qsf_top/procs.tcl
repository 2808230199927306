# ============================================================================
# procs.tcl  Top views, fences and path reports
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/clocks.tcl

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

# ----------------------------------------------------------------------------
# Slice port budgets in repair
# ----------------------------------------------------------------------------
# The slice's core_clk budgets count from its registers' mean clock: the top
# may take 700 ps after an output and 611 ps up to an input, and the slice
# the rest of the cycle (1111 - 30 - 700 = 381 ps to an output, 1111 - 30 -
# 611 = 470 ps from an input). Its Liberty arcs ask less: clock-to-output
# arcs 160 to 230 ps shorter than its share, which let the top's part grow to
# 743 to 799 ps in flat timing (run top-r10), and setup times of about
# -130 ps at SS on req_data and cmp_data, which let it grow to 666 ps of the
# 611 (run signoff-m6). While the top is placed and repaired, each arc is
# timed at the slice's whole share, insertion at SS included: a
# clock-to-output arc at 381 ps plus insertion where it is shorter, and a
# setup check at 470 ps less insertion where it asks less. The capture clock
# of that check is the pin's early arrival, so the top's part is held a few
# picoseconds under the budget, which flat timing counts from the slice's
# late mean. The scenes given are the functional ones, or the session's one.
# Sign-off, the final reports and the top's views see the arcs as the
# Liberty gives them.
#
# The ring ports stay as the Liberty gives them. Their paths run from slice
# to slice, so timing both ends at their shares would count each slice's
# part twice; flat timing gave them 3,705 ps or more to spare (run
# signoff-m6).

proc top_budget_arcs {kind value scenes args} {
    set command [expr {$kind eq "output" ? {set_assigned_delay -cell -max} : {set_assigned_check -setup}}]
    if {[llength $scenes]} {
        foreach scene $scenes {
            {*}$command -scene $scene {*}$args $value
        }
    } else {
        {*}$command {*}$args $value
    }
}

# The worst arc value of one kind between a clock pin and a port pin: the
# longest clock-to-output delay, or the largest setup time.
proc top_budget_arc_value {kind clock pin} {
    set worst {}
    foreach edge [get_timing_edges -from $clock -to $pin] {
        set role [$edge role]
        if {$kind eq "input" ? $role ne "setup" : $role in {setup hold}} continue
        foreach property {delay_max_rise delay_max_fall} {
            set value [get_property $edge $property]
            if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
                set worst $value
            }
        }
    }
    return $worst
}

proc top_budget_slices {{scenes {}}} {
    global slice_master slice_output_ports slice_output_budget slice_input_ports slice_input_budget
    global core_period core_uncertainty
    set insertion    [top_view_insertion core_clk SS]
    set output_share [expr {$core_period - $core_uncertainty - $slice_output_budget + $insertion}]
    set input_setup  [expr {$core_period - $core_uncertainty - $slice_input_budget - $insertion}]
    set count {output 0 input 0 unread 0}
    foreach inst [get_cells -filter "ref_name == $slice_master"] {
        set name  [get_full_name $inst]
        set clock [get_pins $name/core_clk]
        foreach {kind ports bound} [list output $slice_output_ports $output_share input $slice_input_ports $input_setup] {
            foreach port $ports {
                foreach pin [get_pins $name/$port] {
                    set value [top_budget_arc_value $kind $clock $pin]
                    # An input that reaches no register inside has no check.
                    if {$value eq "" && $kind eq "input"} {
                        dict incr count unread
                        continue
                    }
                    if {$value eq ""} {
                        error "no clock-to-output arc from $name/core_clk to [get_full_name $pin] in the slice's view"
                    }
                    if {$value < $bound} {
                        top_budget_arcs $kind $bound $scenes -from $clock -to $pin
                        dict incr count $kind
                    }
                }
            }
        }
    }
    puts [format "slice outputs timed at their share of %.1f ps: %d arcs" $output_share [dict get $count output]]
    puts [format "slice inputs timed at a setup of %.1f ps: %d checks, %d inputs without one" \
        $input_setup [dict get $count input] [dict get $count unread]]
}

# ----------------------------------------------------------------------------
# Flat clock reference of the port budgets
# ----------------------------------------------------------------------------
# The constraints count the top's port delays from the register nearest the
# mean clock arrival. In the top's own sessions the slices are views, so
# that mean is the top's registers' alone; in flat timing the slices' own
# registers, nine in ten of the whole, join it. The top's tree clocks its
# registers later than the registers inside the slices, so flat timing
# launched the top's inputs 21 ps earlier and missed hold at ring_rst_n and
# scan_in[16] by up to 10.4 ps in shift mode at FF (run signoff-m6), where
# the top's own sign-off found +10.7 ps.
#
# The flat mean lies between the top's registers' mean and the slices'
# inside mean, each slice's clock pin arrival plus its view's insertion.
# For each clock and scene, the port delays of the current mode are moved
# by the gap from the reference register's arrival to the far end of that
# range, in the direction in which it shortens a check: an input's minimum
# and an output's maximum when the flat reference is earlier, an input's
# maximum and an output's minimum when it is later. The worst scene sets
# the move, since a port delay holds in every scene. Repair then meets hold
# and setup at the ports against either reference.

proc top_inside_mean {clock scene corner} {
    global slice_master
    set insertion [top_view_insertion $clock $corner]
    set times {}
    foreach inst [get_cells -filter "ref_name == $slice_master"] {
        set time [clock_latency [get_pins [get_full_name $inst]/$clock] $scene $clock]
        if {$time eq ""} {
            error "no $clock arrival at [get_full_name $inst] in scene $scene"
        }
        lappend times [expr {$time + $insertion}]
    }
    clock_mean $times
}

proc top_register_mean {clock scene} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set time [clock_latency $pin $scene $clock]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        error "no register of $clock has an arrival in scene $scene"
    }
    clock_mean $times
}

# scene_corners: {scene corner ...} of the current mode, named by mode. A
# session may call it again after new wires or a new reading of the
# constraints: each move starts from the value that the constraints set,
# which is kept from the first call.
proc top_flat_reference {scene_corners {mode default}} {
    global stage_dir top_flat_original
    set file $stage_dir/flat_reference_[pid].sdc
    write_sdc -no_timestamp -digits 4 $file
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    file delete $file

    # Port delay lines with a reference pin, and the pin of each clock
    set delays {}
    set references {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*)$} $line -> direction value rest]} continue
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} continue
        if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> pin]} continue
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            error "$clock has port delays against two reference pins: [dict get $references $clock] and $pin"
        }
        dict set references $clock $pin
        lappend delays [list $direction $value $rest $clock]
    }
    if {![llength $delays]} {
        puts "flat reference: no port delay has a reference pin"
        return
    }

    # The move of each clock's reference, earliest and latest over scenes
    set moves {}
    dict for {clock pin} $references {
        set early 0.0
        set late  0.0
        set notes {}
        foreach {scene corner} $scene_corners {
            set here [clock_latency [get_pins $pin] $scene $clock]
            if {$here eq ""} {
                error "no $clock arrival at the reference pin $pin in scene $scene"
            }
            set inside [top_inside_mean $clock $scene $corner]
            set top    [top_register_mean $clock $scene]
            set early  [expr {min($early, min($inside, $top) - $here)}]
            set late   [expr {max($late,  max($inside, $top) - $here)}]
            lappend notes [format "%s reference %.1f, top mean %.1f, inside mean %.1f" $scene $here $top $inside]
        }
        dict set moves $clock [list $early $late]
        puts [format "flat reference of %s: %.1f to %+.1f ps (%s)" $clock $early $late [join $notes "; "]]
    }

    # Stricter port delays, added to the ones that the constraints set
    set added 0
    foreach item $delays {
        lassign $item direction value rest clock
        lassign [dict get $moves $clock] early late
        set sides {}
        foreach side {min max} {
            if {[regexp -- "(^| )-${side}( |\$)" $rest]} { lappend sides $side }
        }
        if {![llength $sides]} { set sides {min max} }
        foreach side $sides {
            set move 0.0
            if {$direction eq "input"  && $side eq "min"} { set move $early }
            if {$direction eq "input"  && $side eq "max"} { set move $late }
            if {$direction eq "output" && $side eq "max"} { set move [expr {-$early}] }
            if {$direction eq "output" && $side eq "min"} { set move [expr {-$late}] }
            set options [string map {" -min" "" " -max" "" " -add_delay" ""} " $rest"]
            set key [list $mode $direction $side [regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $options {}]]
            if {![info exists top_flat_original($key)]} {
                set top_flat_original($key) $value
            }
            if {$move == 0.0} continue
            eval [list set_${direction}_delay] [expr {$top_flat_original($key) + $move}] -$side -add_delay $options
            incr added
        }
    }
    puts "flat reference: $added port delays added"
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
