# ============================================================================
# eco_procs.tcl  Modes, figures and change lists of the routed ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# The stage has read the functional constraints into mode func, whose scenes
# are the corners SS and FF. Every other mode of the block gets a scene a
# corner, named by corner and mode, on the same views.

proc eco_add_modes {views_of_corner} {
    global design_modes eco_scenes
    set eco_scenes {}
    foreach corner {SS FF} {
        lappend eco_scenes [list $corner func $corner]
    }
    dict for {mode sdc} $design_modes {
        if {$mode eq "func"} continue
        read_sdc -mode $mode $sdc
        foreach corner {SS FF} {
            define_scene ${corner}_$mode -mode $mode -liberty [{*}$views_of_corner $corner]
            lappend eco_scenes [list ${corner}_$mode $mode $corner]
        }
    }
}

# Extracted parasitics for every scene. The kit has one set of rules for all
# corners, so one file serves them all.
proc eco_extract {file} {
    global kit_rc_rules
    extract_parasitics -ext_model_file $kit_rc_rules
    write_spef $file
    read_spef $file
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Setup and hold of each scene, and the limit violations of the session.
proc eco_figures {} {
    global eco_scenes
    set figures {}
    foreach item $eco_scenes {
        set scene [lindex $item 0]
        dict set figures $scene [list \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    dict set figures limits [list [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    return $figures
}

# What the figures ask for: setup, hold, limits, or nothing.
# Hold starts a repair below eco_hold_below (ps, default 0): a level whose
# hold reads better here than at sign-off sets it to the gap it has seen.
proc eco_needs {figures} {
    global eco_scenes
    set hold_below [expr {[info exists ::eco_hold_below] ? $::eco_hold_below : 0}]
    set needs {}
    foreach item $eco_scenes {
        lassign [dict get $figures [lindex $item 0]] setup_wns setup_tns hold_wns hold_tns
        if {$setup_wns < 0 && "setup" ni $needs} { lappend needs setup }
        if {$hold_wns < $hold_below && "hold" ni $needs} { lappend needs hold }
    }
    lassign [dict get $figures limits] slews caps fanouts
    if {$slews + $caps > 0} { lappend needs limits }
    return $needs
}

# ----------------------------------------------------------------------------
# Snapshots of cells and nets
# ----------------------------------------------------------------------------

proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Pin shapes of a master. Flavours of one cell share them, so a threshold
# swap leaves the wires sound.
proc eco_pin_shapes {master_name} {
    global eco_shape_cache
    if {![info exists eco_shape_cache($master_name)]} {
        set master [[ord::get_db] findMaster $master_name]
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set eco_shape_cache($master_name) [lsort $shapes]
    }
    return $eco_shape_cache($master_name)
}

# Cells added, removed, resized and moved between two snapshots. A cell
# with both a new master and a new place counts as resized and as moved.
proc eco_cell_changes {before after} {
    set changes [dict create added {} removed {} resized {} moved {} reshaped {}]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            dict lappend changes resized $name
            if {[eco_pin_shapes [lindex $old 0]] ne [eco_pin_shapes [lindex $state 0]]} {
                dict lappend changes reshaped $name
            }
        }
        if {[lrange $old 1 end] ne [lrange $state 1 end]} {
            dict lappend changes moved $name
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} { dict lappend changes removed $name }
    }
    return $changes
}

# Nets whose wires no longer fit: new nets, nets with other pins, and nets
# on a cell that moved or took other pin shapes.
proc eco_touched_nets {pins_before pins_after changes} {
    set touched {}
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set block [ord::get_db_block]
    foreach name [concat [dict get $changes moved] [dict get $changes reshaped]] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] 1
        }
    }
    lsort [dict keys $touched]
}

# Wires of the touched nets are taken away, so that the global router plans
# them anew and the detailed router routes them.
proc eco_destroy_wires {nets} {
    set block [ord::get_db_block]
    set count 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Placement of the changed cells
# ----------------------------------------------------------------------------
# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that no routed cell gives way to them.

proc eco_lock_unchanged {before} {
    global eco_locked
    set eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        set old [dict get $before $name]
        if {[lindex $old 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend eco_locked $inst
    }
}

proc eco_unlock {} {
    global eco_locked
    foreach inst $eco_locked {
        $inst setPlacementStatus PLACED
    }
    set eco_locked {}
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc eco_report {file before after changes nets note} {
    global eco_scenes
    set out [open $file w]
    puts $out "result     $note"
    puts $out ""
    puts $out [format "%-9s %-6s %-6s %-7s %10s %12s %10s %12s" \
        scene mode corner state setup_wns setup_tns hold_wns hold_tns]
    foreach item $eco_scenes {
        lassign $item scene mode corner
        foreach state {before after} {
            set figures [set $state]
            if {![dict size $figures]} continue
            puts $out [format "%-9s %-6s %-6s %-7s %10.1f %12.1f %10.1f %12.1f" \
                $scene $mode $corner $state {*}[dict get $figures $scene]]
        }
    }
    puts $out ""
    puts $out [format "%-7s %10s %10s %10s" state max_slew max_cap max_fanout]
    foreach state {before after} {
        set figures [set $state]
        if {![dict size $figures]} continue
        puts $out [format "%-7s %10d %10d %10d" $state {*}[dict get $figures limits]]
    }
    puts $out ""
    foreach kind {added resized removed moved} {
        puts $out [format "cells %-8s %6d" $kind [llength [dict get $changes $kind]]]
    }
    puts $out [format "nets  %-8s %6d" rerouted [llength $nets]]

    # Lists in full
    foreach kind {added resized removed moved} {
        foreach name [lsort [dict get $changes $kind]] {
            puts $out [format "cell %-8s %s" $kind $name]
        }
    }
    foreach name $nets {
        puts $out [format "net  %-8s %s" rerouted $name]
    }
    close $out
    puts "ECO: $note"
}
