# ============================================================================
# floorplan.tcl  Die, slice pairs, spine, south strip, pins and grid
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc units {value} {
    global dbu
    expr {round($value * $dbu)}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc tracks_per_micron {layers} {
    global tech
    set sum 0.0
    foreach name $layers {
        set layer [$tech findLayer $name]
        set pitch [expr {[$layer getDirection] eq "VERTICAL" ? [$layer getPitchX] : [$layer getPitchY]}]
        set sum [expr {$sum + 1.0 / [microns $pitch]}]
    }
    return $sum
}

# Cell area as the scan swap will leave it.
proc scan_area {cells} {
    global kit_scan_twin
    set area 0.0
    foreach inst $cells {
        set cell [$inst getMaster]
        if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$cell getName] -> base flavour] && [dict exists $kit_scan_twin $base]} {
            set cell [[ord::get_db] findMaster "[dict get $kit_scan_twin $base]_$flavour"]
        }
        set area [expr {$area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list [$inst getName] $inst]
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
if {[llength $slices] != 2 * $pair_count} {
    error "found [llength $slices] $slice_master instances, expected [expr {2 * $pair_count}]"
}

set master       [[ord::get_db] findMaster $slice_master]
set slice_width  [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]
foreach {size grid} [list $slice_width $grid_x $slice_height $grid_y] {
    if {abs($size / $grid - round($size / $grid)) > 1e-6} {
        error "slice outline $slice_width x $slice_height is off the $grid_x x $grid_y grid"
    }
}

# ----------------------------------------------------------------------------
# Spine width from its wires
# ----------------------------------------------------------------------------
# A slice pin counts when its net leaves the pair for the south strip or a
# station. Clocks, ties and the ring hops from slice to slice are left out.

set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}

set spine_wires 0
foreach slice $slices {
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {$net in $clock_nets} continue
        set outside 0
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $slice} continue
            if {[string match TIE* [[$inst getMaster] getName]]} {
                set outside 0
                break
            }
            if {![$inst isBlock]} { set outside 1 }
        }
        if {[llength [$net getBTerms]]} { set outside 1 }
        incr spine_wires $outside
    }
}

set spine_tracks [tracks_per_micron $spine_layers]
set spine_need   [expr {$spine_wires / ($spine_track_share * $spine_tracks)}]
set spine_width  [snap_up $spine_need $grid_x]

# ----------------------------------------------------------------------------
# South strip from its wires and cells
# ----------------------------------------------------------------------------
# The west half of the host ports carries its wires east to the spine base.

set host_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^hp(\d+)_} [$bterm getName] -> port]} {
        dict lappend host_ports $port [$bterm getName]
    }
}
set west_wires 0
foreach port [lsort -integer [dict keys $host_ports]] {
    if {$port < [dict size $host_ports] / 2} {
        incr west_wires [llength [dict get $host_ports $port]]
    }
}

set return_cells  [top_cells_around $return_patterns $station_pattern 1]
set fenced {}
foreach inst $return_cells { dict set fenced $inst 1 }
set station_cells {}
foreach inst [top_cells_around $station_pattern] {
    if {![dict exists $fenced $inst]} {
        lappend station_cells $inst
        dict set fenced $inst 1
    }
}
set station_area  [scan_area $station_cells]
set return_area   [scan_area $return_cells]

set strip_cells {}
foreach inst [$block getInsts] {
    if {![$inst isBlock] && ![dict exists $fenced $inst]} { lappend strip_cells $inst }
}
set strip_area [scan_area $strip_cells]

set die_width    [expr {2 * $die_margin + 2 * $slice_width + $spine_width}]
set strip_wire   [expr {$west_wires / ($strip_track_share * [tracks_per_micron $strip_layers])}]
set strip_need   [expr {$strip_area / ($strip_utilization * ($die_width - 2 * $core_margin))}]
set strip_height [snap_up [expr {$core_margin + max($strip_wire, $strip_need)}] $grid_y]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set pair_step    [expr {$slice_height + $pair_channel}]
set die_height   [expr {$strip_height + $pair_count * $slice_height + ($pair_count - 1) * $pair_channel + $die_margin}]
lassign $frozen_die frozen_width frozen_height
if {abs($die_width - $frozen_width) > 1e-6 || abs($die_height - $frozen_height) > 1e-6} {
    error [format "derived die %.3f x %.3f um differs from the frozen %.3f x %.3f um" \
        $die_width $die_height $frozen_width $frozen_height]
}
set core_llx     $core_margin
set core_lly     $core_margin
set core_urx     [expr {$die_width - $core_margin}]
set core_ury     [expr {$die_height - $core_margin}]

set spine_llx    [expr {$die_margin + $slice_width}]
set spine_urx    [expr {$spine_llx + $spine_width}]
set pairs_lly    $strip_height

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# M2 has six signal tracks between the rails of each row, plus the rail track.

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $route_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Slice pairs
# ----------------------------------------------------------------------------
# Pair k holds slice 2k on the west, port edge east, and slice 2k+1 mirrored
# on the east, so both port edges face the spine in the same pin order.

set slice_places {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set y [expr {$pairs_lly + $pair * $pair_step}]
    foreach side {0 1} x [list $die_margin $spine_urx] orient {R0 MY} {
        set inst [lindex $slices [expr {2 * $pair + $side}]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend slice_places [list $inst $x $y]
    }
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------
# Cells go in the south strip and in the spine alone. The channels between
# pairs and the margins beside the slices are plain routing, so each row in
# the band of the pairs is rebuilt to span the spine alone. Hard blockages
# cover each slice with its halo and the band beside the spine.

set row_x     [expr {$spine_llx + $slice_halo}]
set row_sites [expr {int(($spine_width - 2 * $slice_halo) / $kit_site_width + 1e-6)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [units [expr {$pairs_lly - $slice_halo}]]} continue
    set site   [$row getSite]
    set orient [$row getOrient]
    set name   [$row getName]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [units $row_x] [$box yMin] $orient HORIZONTAL \
        $row_sites [$site getWidth]
}

foreach place $slice_places {
    lassign $place inst x y
    odb::dbBlockage_create $block \
        [units [expr {$x - $slice_halo}]] [units [expr {$y - $slice_halo}]] \
        [units [expr {$x + $slice_width + $slice_halo}]] [units [expr {$y + $slice_height + $slice_halo}]]
}
foreach {x1 x2} [list $core_llx [expr {$spine_llx + $slice_halo}] [expr {$spine_urx - $slice_halo}] $core_urx] {
    odb::dbBlockage_create $block [units $x1] [units [expr {$pairs_lly - $slice_halo}]] [units $x2] [units $core_ury]
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The south strip holds the top's logic, which would otherwise drift up the
# spine towards the slices and leave the port registers far from their pins.
# The stations of the far pairs split the way from the spine base to the
# pins of the last pair into two equal segments. The return arbiters answer
# each lane's valid with its ready in the same cycle, so they stand halfway
# between the near pair's pins and the stations, which halves that round
# trip. Both fences span the spine. The stage after the scan swap fills the
# groups.

proc mean_pin_y {slices} {
    set ys {}
    foreach slice $slices {
        foreach iterm [$slice getITerms] {
            if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                lappend ys [microns [lindex [$iterm getAvgXY] 2]]
            }
        }
    }
    expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}
}

# A fence across the spine of the given area, centred near y.
proc spine_fence {area y} {
    global spine_llx spine_urx slice_halo fence_density grid_y core_lly
    set width [expr {$spine_urx - $spine_llx - 2 * $slice_halo}]
    set tall  [snap_up [expr {$area / ($fence_density * $width)}] $grid_y]
    set lly   [expr {$core_lly + round(($y - $tall / 2 - $core_lly) / $grid_y) * $grid_y}]
    list [expr {$spine_llx + $slice_halo}] $lly [expr {$spine_urx - $slice_halo}] [expr {$lly + $tall}]
}

set near_y      [mean_pin_y [lrange $slices 0 1]]
set far_y       [mean_pin_y [lrange $slices end-1 end]]
set station_box [spine_fence $station_area [expr {($pairs_lly + $far_y) / 2}]]
set station_y   [expr {([lindex $station_box 1] + [lindex $station_box 3]) / 2}]
set return_box  [spine_fence $return_area [expr {($near_y + $station_y) / 2}]]
set strip_box   [list $core_llx $core_lly $core_urx [expr {$pairs_lly - $slice_halo}]]

foreach name {strip station return} box [list $strip_box $station_box $return_box] {
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [units $x1] [units $y1] [units $x2] [units $y2]
    odb::dbGroup_create $region $name
}

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

set summary [open $report_dir/outline.txt w]
puts $summary [format "slice_um          %.3f x %.3f" $slice_width $slice_height]
puts $summary [format "spine_wires       %d" $spine_wires]
puts $summary [format "spine_tracks_um   %.1f on %s" $spine_tracks $spine_layers]
puts $summary [format "spine_need_um     %.2f at %.0f%% of the tracks" $spine_need [expr {100 * $spine_track_share}]]
puts $summary [format "spine_um          %.3f" $spine_width]
puts $summary [format "west_port_wires   %d" $west_wires]
puts $summary [format "strip_wire_um     %.2f" $strip_wire]
puts $summary [format "strip_cell_um2    %.1f" $strip_area]
puts $summary [format "strip_cells_um    %.2f at %.0f%%" $strip_need [expr {100 * $strip_utilization}]]
puts $summary [format "strip_um          %.3f" $strip_height]
set pair_ys {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
    lappend pair_ys [format %.2f [expr {$pairs_lly + $pair * $pair_step}]]
}
puts $summary [format "pair_y_um         %s" $pair_ys]
puts $summary [format "pin_y_um          near %.1f, far %.1f" $near_y $far_y]
puts $summary [format "station_cell_um2  %.1f" $station_area]
puts $summary [format "station_y_um      %.3f to %.3f" [lindex $station_box 1] [lindex $station_box 3]]
puts $summary [format "return_cell_um2   %.1f" $return_area]
puts $summary [format "return_y_um       %.3f to %.3f" [lindex $return_box 1] [lindex $return_box 3]]
puts $summary [format "die_um            %.3f x %.3f" $die_width $die_height]
close $summary

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Read west to east from the pin file and centred on the spine. Every port
# must be named exactly once.

set pin_order {}
set file [open $pin_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$line eq "gap"} {
        lappend pin_order {}
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend pin_order "$bus\[$bit\]"
        }
    } else {
        lappend pin_order $line
    }
}
close $file

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set named [lsearch -all -inline -not -exact $pin_order {}]
foreach port $ports {
    if {[llength [lsearch -all -exact $named $port]] != 1} {
        error "port $port is named [llength [lsearch -all -exact $named $port]] times in $pin_file"
    }
}
if {[llength $named] != [llength $ports]} {
    error "$pin_file names ports that the design lacks"
}

set track 0.048
set span 0
foreach pin $pin_order {
    incr span [expr {$pin eq "" ? $pin_gap_tracks : $pin_pitch_tracks}]
}
set x [expr {($spine_llx + $spine_urx - $span * $track) / 2}]
set x [expr {0.012 + round(($x - 0.012) / $track) * $track}]
foreach pin $pin_order {
    if {$pin eq ""} {
        set x [expr {$x + $pin_gap_tracks * $track}]
        continue
    }
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $pin_pitch_tracks * $track}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails under the rows of the strip and spine, M7 straps over the whole die,
# and an M8 and M9 mesh whose M9 straps are the top's supply pins. Over each
# slice, M6 straps cross its M5 supply pins and meet the M7 straps. Cuts
# between M6 and M7 and between M8 and M9 get wider pitches than the
# generator's own, whose arrays break the via spacing rules of the kit.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

lassign $mesh_layers mesh_low mesh_high
define_pdn_grid -name top -pins $mesh_high
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top -layer $mesh_low -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top -layer $mesh_high -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -snap_to_grid -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $strap_layer] -cut_pitch $via_pitch_m6_m7
add_pdn_connect -grid top -layers [list $strap_layer $mesh_low]
add_pdn_connect -grid top -layers [list $mesh_low $mesh_high] -cut_pitch $via_pitch_m8_m9

define_pdn_grid -name slices -macro -cells $slice_master -grid_over_boundary
add_pdn_stripe -grid slices -layer $slice_strap_layer -width $slice_strap_width \
    -pitch $slice_strap_pitch -offset [expr {$slice_strap_pitch / 4}] -snap_to_grid
add_pdn_connect -grid slices -layers [list M5 $slice_strap_layer]
add_pdn_connect -grid slices -layers [list $slice_strap_layer $strap_layer] -cut_pitch $via_pitch_m6_m7

pdngen
