# ============================================================================
# top_slew.tcl  ECO 1 on the routed top: slew margin
# ============================================================================

source flow/qsf_top/procs.tcl
source flow/stages/eco_procs.tcl

set start_odb   $::env(ECO_START)
set query_spef  $::env(ECO_QUERY_SPEF)
set eco_name    12_eco

# Every slew at SS is brought to 10% under the kit's 320 ps limit. Sizes and
# buffers are chosen for 10% under that bar again, since the estimate on the
# old wires is only as good as the new routes that follow it.
set slew_bar        288
set slew_aim        259
set far_distance    10.0
set slew_buffer     BUFx4_ASAP7_75t_R
set buffer_name     eco_slew

# ----------------------------------------------------------------------------
# Release 1.0's routed top
# ----------------------------------------------------------------------------
# The query reads the open tool's extraction of the release, as sign-off
# makes it. The layout tool's own reads these nets 5 to 29% lower.

top_read_views SS
read_db $start_odb
set ::clock_tree_built 1
stage_settings
top_tool_settings
read_spef $query_spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pins over the bar, both modes
# ----------------------------------------------------------------------------
# Limits hold on nets under case analysis too, so the held ports are freed.

proc slew_offenders {bar} {
    set_max_transition $bar [current_design]
    with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> pin limit slew]} {
            lappend found $pin $slew
        }
    }
    return $found
}

proc worst_slew {} {
    with_output_to_variable text {report_check_types -max_slew -digits 1}
    if {[regexp -line {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \((MET|VIOLATED)\)} $text -> pin slew]} {
        return [list $pin $slew]
    }
    return {none 0.0}
}

set offenders {}
set worst_before {}
foreach {mode sdc} $design_modes {
    read_sdc $sdc
    stage_free_held_ports
    dict set worst_before $mode [worst_slew]
    foreach {pin slew} [slew_offenders $slew_bar] {
        if {![dict exists $offenders $pin] || [dict get $offenders $pin] < $slew} {
            dict set offenders $pin $slew
        }
    }
}
stage_settings
set_max_transition $slew_bar [current_design]

# Offending nets by their driver
set nets {}
dict for {pin slew} $offenders {
    set net [get_nets -of_objects [get_pins $pin]]
    dict set nets [get_full_name $net] $net
}
puts "pins over $slew_bar ps: [dict size $offenders], on [dict size $nets] nets"

# ----------------------------------------------------------------------------
# Room beside a cell
# ----------------------------------------------------------------------------
# Fillers are taken out first. A cell may grow to the right only, into free
# sites of its own row and inside its fence, so that its place stays.

remove_fillers

proc room_right {inst} {
    set block [ord::get_db_block]
    set box   [$inst getBBox]
    set limit [[$block getCoreArea] xMax]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] <= [$box yMin] && [$row_box yMax] >= [$box yMax]
                && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
            set limit [expr {min($limit, [$row_box xMax])}]
        }
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        foreach region_box [[$group getRegion] getBoundaries] {
            if {[$region_box xMin] <= [$box xMin] && [$region_box xMax] >= [$box xMax]
                    && [$region_box yMin] <= [$box yMin] && [$region_box yMax] >= [$box yMax]} {
                set limit [expr {min($limit, [$region_box xMax])}]
            }
        }
    }
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= $limit} continue
        set limit [expr {max([$box xMax], min($limit, [$other_box xMin]))}]
    }
    expr {$limit - [$box xMax]}
}

# Worst slew on the pins of a net, and on the nets into its driver.
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc driver_input_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { set worst [expr {max($worst, [net_slew $net])}] }
    }
    return $worst
}

# Stronger cells of the same function and threshold, narrowest first.
proc stronger_cells {master} {
    global kit_dont_use
    if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]} {
        return {}
    }
    set found {}
    foreach lib_cell [get_lib_cells -quiet ${base}x*_$flavour] {
        set name [get_name $lib_cell]
        set other [[ord::get_db] findMaster $name]
        if {$other eq "NULL" || [$other getWidth] <= [$master getWidth]} continue
        set barred 0
        foreach pattern $kit_dont_use {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { lappend found [list [$other getWidth] $name] }
    }
    lmap item [lsort -integer -index 0 $found] {lindex $item 1}
}

# ----------------------------------------------------------------------------
# Fixes
# ----------------------------------------------------------------------------
# A gate is sized up where a stronger twin fits in the free sites beside it
# and the estimate on the present wires comes under the aim. A register is
# never sized, since new pin shapes would reroute its clock net; it and any
# driver that cannot grow get a buffer beside them for their far loads.

global_route -start_incremental

set cells_start [eco_cells]
set pins_start  [eco_net_pins]
set actions     {}
set buffered    {}

dict for {name net} $nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "net $name has [llength $driver] drivers"
    }
    set sta_inst [$driver instance]
    set inst     [sta::sta_to_db_inst $sta_inst]
    set master   [$inst getMaster]
    set before   [net_slew $net]

    set sized 0
    if {![$inst isBlock] && ![regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
        set room [room_right $inst]
        foreach candidate [stronger_cells $master] {
            set growth [expr {[[[ord::get_db] findMaster $candidate] getWidth] - [$master getWidth]}]
            if {$growth > $room} break
            replace_cell $sta_inst $candidate
            if {[net_slew $net] <= $slew_aim && [driver_input_slew $sta_inst] <= $slew_aim} {
                lappend actions [format "%-8s %-40s %s to %s, %.1f to %.1f ps (estimate)" \
                    resize [get_full_name $sta_inst] [$master getName] $candidate $before [net_slew $net]]
                set sized 1
                break
            }
        }
        if {!$sized} {
            replace_cell $sta_inst [$master getName]
        }
    }
    if {$sized} continue

    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set far {}
    foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $far_distance * $dbu} {
            lappend far $pin
        }
    }
    if {![llength $far]} {
        set far $loads
    }
    set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins $far \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net]
    lappend buffered [get_full_name $buffer]
    lappend actions [format "%-8s %-40s %s after %s for %d far loads, was %.1f ps" \
        buffer [get_full_name $buffer] $slew_buffer [get_full_name $sta_inst] [llength $far] $before]
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every cell of the release is locked, the resized ones too, so that only
# the new buffers are legalized, into free sites of the fence they stand in.

eco_lock_unchanged [eco_cells]
foreach name $buffered {
    [$block findInst $name] setPlacementStatus PLACED
}
top_join_regions
detailed_placement
eco_unlock
check_placement -verbose

set changes [eco_cell_changes $cells_start [eco_cells]]
foreach kind {moved removed} {
    if {[llength [dict get $changes $kind]]} {
        error "the ECO $kind cells of the release: [dict get $changes $kind]"
    }
}
foreach name $buffered {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "%s at (%.3f, %.3f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set touched [eco_touched_nets $pins_start [eco_net_pins] $changes]
puts "nets touched: [llength $touched], wires taken away: [eco_destroy_wires $touched]"
global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt

# ----------------------------------------------------------------------------
# Neighbours held as they are
# ----------------------------------------------------------------------------
# The router moves sound wires beside new ones to make way: routed plainly,
# or with dont_touch on the other nets, this ECO moved 105 nets that it had
# not touched, and 64 with the touched nets routed first. Every other net
# therefore stands as special wiring, which the router takes as fixed,
# while the touched nets are routed. Its own wire is detached meanwhile, so
# that the router sees only the special copy, and attached again after.
proc hold_wire {net} {
    set wire    [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes  [odb::dbWireShapeItr]
    set shape   [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    return $wire
}

proc release_wire {net wire} {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        error "the router wired held net [$net getName]"
    }
    $wire attach $net
}

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $touched} continue
    lappend held $net
}
set held_wires {}
foreach net $held {
    lappend held_wires $net [hold_wire $net]
}
puts "nets held: [llength $held]"

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/${eco_name}_route_drc.txt -verbose 1

foreach {net wire} $held_wires {
    release_wire $net $wire
}

set violations [stage_route_violations $report_dir/${eco_name}_route_check.txt]
puts "router violations: $violations"
set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"
if {$violations || $wiring_faults} {
    write_db $stage_dir/${eco_name}_failed.odb
    error "$violations router violations and $wiring_faults wiring faults after the ECO's routing"
}
set antenna_faults [check_antennas -report_file $report_dir/${eco_name}_antenna.txt]
puts "antenna violations: $antenna_faults"
if {$antenna_faults} {
    error "$antenna_faults antenna violations on the ECO's wires"
}

# ----------------------------------------------------------------------------
# Fillers, database, DEF and netlist
# ----------------------------------------------------------------------------
# As in the release's final stage: the netlist leaves the fillers out.

filler_placement $kit_fill
global_connect
check_placement -verbose

set filled_violations [stage_route_violations $report_dir/${eco_name}_drc.txt]
puts "router violations with fillers: $filled_violations"
if {$filled_violations} {
    error "$filled_violations router violations with the fillers in place"
}

write_db $stage_dir/$eco_name.odb
write_def $stage_dir/$eco_name.def
write_verilog -remove_cells $kit_fill $stage_dir/$eco_name.v

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

set out [open $report_dir/${eco_name}_changes.txt w]
puts $out [format "%-24s %s" start $start_odb]
puts $out [format "%-24s %s" query_parasitics $query_spef]
puts $out [format "%-24s %d ps at SS" slew_bar $slew_bar]
dict for {mode worst} $worst_before {
    puts $out [format "%-24s %s %s ps" "worst_slew_before_$mode" {*}$worst]
}
puts $out [format "%-24s %d" pins_over_bar [dict size $offenders]]
puts $out [format "%-24s %d" nets_over_bar [dict size $nets]]
foreach kind {added resized removed moved} {
    puts $out [format "%-24s %d" cells_$kind [llength [dict get $changes $kind]]]
}
puts $out [format "%-24s %d" nets_rerouted [llength $touched]]
puts $out [format "%-24s %d" router_violations $violations]
puts $out [format "%-24s %d" wiring_faults $wiring_faults]
puts $out [format "%-24s %d" antenna_violations $antenna_faults]
puts $out ""
dict for {pin slew} $offenders {
    puts $out [format "over     %-56s %6.1f ps" $pin $slew]
}
foreach line $actions {
    puts $out $line
}
foreach kind {added resized} {
    foreach name [lsort [dict get $changes $kind]] {
        puts $out [format "cell     %-8s %s" $kind $name]
    }
}
foreach name $touched {
    puts $out [format "net      rerouted %s" $name]
}
close $out
