# ============================================================================
# eco_damage.tcl  Weak cells on critical paths, hold buffers removed
# ============================================================================
# Runs in the layout tool like a stage script, with ECO_DAMAGE_FROM naming a
# routed stage. The damaged design is routed again, so that its wires are
# sound, and written as that stage with _damaged added to its name.

if {$::env(FLOW_BLOCK) eq "qsf_top"} {
    source flow/qsf_top/procs.tcl
    top_open $::env(ECO_DAMAGE_FROM) {SS FF}
} else {
    source flow/lib/stage.tcl
    stage_open $::env(ECO_DAMAGE_FROM) {SS FF}
}

set setup_paths  12
set hold_paths   3
set weak_drivers 6
set spef         $stage_dir/damage.spef

proc damage_figures {label} {
    puts [format "damage %-7s setup SS %8.1f ps  hold FF %8.1f ps  slew %d  cap %d" $label \
        [worst_slack -max -scene SS] [worst_slack -min -scene FF] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Cells of the data path, from its startpoint on: the clock tree stays.
proc damage_cells {path} {
    set pins  [lreverse [[$path path] pins]]
    set pins  [lrange $pins [lsearch -exact $pins [$path startpoint]] end]
    set cells {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {[get_property $inst is_sequential] || [get_property $inst is_macro]} continue
        if {$inst ni $cells} { lappend cells $inst }
    }
    return $cells
}

remove_fillers
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $spef
read_spef $spef
damage_figures before

# ----------------------------------------------------------------------------
# Weakest twins on the worst setup paths
# ----------------------------------------------------------------------------

# The regular-threshold cell of the same function with the least drive.
proc damage_weakest {master} {
    if {![regexp {^(.+)x\d+f?_ASAP7_75t_(R|L|SL)$} $master -> base]} { return "" }
    set weakest ""
    set least   1000
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_R] {
        if {[regexp "^${base}x(\\d+)f?_ASAP7_75t_R\$" [get_name $cell] -> drive] && $drive < $least} {
            set weakest $cell
            set least   $drive
        }
    }
    return $weakest
}

set block   [ord::get_db_block]
set nets    {}
set swapped 0
global_route -start_incremental
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count $setup_paths \
                  -endpoint_path_count 1 -sort_by_slack] {
    foreach inst [damage_cells $path] {
        set master [get_property $inst ref_name]
        set twin   [damage_weakest $master]
        if {$twin eq "" || [get_name $twin] eq $master} continue
        replace_cell $inst $twin
        incr swapped
        foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
        }
    }
}
puts "damage: $swapped cells swapped to their weakest regular-threshold twin"

# ----------------------------------------------------------------------------
# Weakest drivers on the busiest data nets
# ----------------------------------------------------------------------------

set busy {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || [string match *clk* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend busy [list [llength [$net getITerms]] [$inst getName]]
        }
    }
}
set weakened 0
foreach item [lrange [lsort -integer -decreasing -index 0 $busy] 0 [expr {$weak_drivers - 1}]] {
    set inst [get_cells [lindex $item 1]]
    set twin [damage_weakest [get_property $inst ref_name]]
    if {$twin eq "" || [get_name $twin] eq [get_property $inst ref_name]} continue
    replace_cell $inst $twin
    incr weakened
    foreach iterm [[$block findInst [lindex $item 1]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
    }
}
puts "damage: $weakened drivers of busy nets made weakest"

# ----------------------------------------------------------------------------
# Hold buffers taken out
# ----------------------------------------------------------------------------

set removed {}
foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 400 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set buffers [lmap inst [damage_cells $path] {
        expr {[string match hold* [get_full_name $inst]] ? [get_full_name $inst] : [continue]}
    }]
    set buffers [lmap name $buffers {expr {$name in $removed ? [continue] : $name}}]
    if {![llength $buffers]} continue
    foreach name $buffers {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
        }
    }
    lappend removed {*}$buffers
    if {[incr hold_paths -1] == 0} break
}
puts "damage: hold buffers removed: $removed"

remove_buffers {*}$removed
detailed_placement
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

extract_parasitics -ext_model_file $kit_rc_rules
write_spef $spef
read_spef $spef
file delete $spef
damage_figures after

write_db $stage_dir/$::env(ECO_DAMAGE_FROM)_damaged.odb
