# ============================================================================
# floorplan.tcl  Slice outline, SRAM rows, pins, keep-outs and grid
# ============================================================================

set block [ord::get_db_block]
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

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

set srams     {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $kit_sram} {
        lappend srams $inst
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $srams] != $sram_count} {
    error "found [llength $srams] $kit_sram instances, expected $sram_count"
}
set srams [lmap pair [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]] {lindex $pair 1}]

set sram_master [[ord::get_db] findMaster $kit_sram]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_area   [expr {$sram_count * $sram_width * $sram_height}]

set core_target [expr {($cell_area + $sram_area) / $outline_utilization}]
set core_width  [expr {sqrt($core_target / $outline_aspect)}]
set derived_width  [snap_up [expr {$core_width + 2 * $core_margin}] $outline_x_grid]
set derived_height [snap_up [expr {$core_width * $outline_aspect + 2 * $core_margin}] $outline_y_grid]
lassign $frozen_outline die_width die_height

set core_llx    $core_margin
set core_lly    $core_margin
set core_urx    [expr {$die_width - $core_margin}]
set core_ury    [expr {$die_height - $core_margin}]
set core_area   [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

set summary [open $report_dir/outline.txt w]
puts $summary [format "cell_area_um2     %.1f" $cell_area]
puts $summary [format "sram_area_um2     %.1f" $sram_area]
puts $summary [format "die_um            %.3f x %.3f" $die_width $die_height]
puts $summary [format "derived_die_um    %.3f x %.3f" $derived_width $derived_height]
puts $summary [format "core_area_um2     %.1f" $core_area]
puts $summary [format "utilization_pct   %.2f" [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
close $summary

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
set_routing_layers -signal $route_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
# Four SRAMs stand along the south edge and four along the north edge, from
# the west end. The two banks of a way face each other across a channel, pins
# inward, and the south row is flipped so that the read data pins of every
# SRAM lie at the end of its channel that opens into the logic band.

set pin_box [[lindex [[lindex [$sram_master getMTerms] 0] getMPins] 0] getBBox]
set pin_low [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Moves y down until the SRAM's M4 pins lie on M4 tracks.
proc sram_on_tracks {y flipped} {
    global pin_low sram_height
    set pin [expr {$flipped ? $y + $sram_height - $pin_low : $y + $pin_low}]
    set off [expr {fmod($pin - 0.012, 0.048)}]
    if {$off < 0} { set off [expr {$off + 0.048}] }
    expr {$y - $off}
}

set sram_x {}
set x $core_llx
for {set place 0} {$place < $sram_count / 2} {incr place} {
    lappend sram_x $x
    set gap [expr {$place % 2 ? $sram_back_gap : $sram_channel}]
    set x [snap_up [expr {$x + $sram_width + $gap}] $kit_site_width]
}

set sram_places {}
for {set slot 0} {$slot < $sram_count} {incr slot} {
    set north [expr {$slot >= $sram_count / 2}]
    set place [expr {$slot % ($sram_count / 2)}]
    set east  [expr {$place % 2}]
    set x     [lindex $sram_x $place]
    if {$north} {
        set orient [expr {$east ? "R0" : "MY"}]
        set y [sram_on_tracks [expr {$core_ury - $sram_height}] 0]
    } else {
        set orient [expr {$east ? "MX" : "R180"}]
        set y [sram_on_tracks [expr {$core_lly + 0.048}] 1]
    }
    set inst [lindex $srams $slot]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend sram_places [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell within the halo of an SRAM, and no wire over one below M5. The M4
# keep-out stops short of the pin edge so that the pins stay reachable.

foreach place $sram_places {
    lassign $place inst x y
    set x1 [expr {$x - $sram_halo}]
    set y1 [expr {$y - $sram_halo}]
    set x2 [expr {$x + $sram_width + $sram_halo}]
    set y2 [expr {$y + $sram_height + $sram_halo}]
    odb::dbBlockage_create $block [units $x1] [units $y1] [units $x2] [units $y2]

    foreach layer {M1 M2 M3} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [units $x] [units $y] [units [expr {$x + $sram_width}]] [units [expr {$y + $sram_height}]]
    }
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    set x1 [expr {$pins_west ? $x + 0.5 : $x}]
    set x2 [expr {$pins_west ? $x + $sram_width : $x + $sram_width - 0.5}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] \
        [units $x1] [units $y] [units $x2] [units [expr {$y + $sram_height}]]
}

# The channel between two facing SRAMs holds no cells. Its tracks are needed
# for the 278 signal wires of the pair: with cells in it, one channel
# overflowed in global routing. A pocket at the closed end, under a soft
# blockage, takes the clock buffer of each SRAM next to its clk pin: driven
# from the mouth, 40 um away, the pin's slew was 57 ps at the typical corner.
set channels {}
foreach place $sram_places {
    lassign $place inst x y
    if {[$inst getOrient] ni {R180 MY}} continue
    set x1 [expr {$x + $sram_width}]
    set x2 [expr {$x1 + $sram_channel}]
    foreach other $sram_places {
        lassign $other peer peer_x peer_y
        if {$peer_y == $y && $peer_x > $x1 && $peer_x < $x2 + 0.1} {
            set x2 $peer_x
        }
    }
    set y2 [expr {$y + $sram_height}]
    lassign [[$inst findITerm clk] getAvgXY] -> clock_x clock_y
    if {[microns $clock_y] > $y + $sram_height / 2} {
        set pocket [list $x1 [expr {$y2 - $sram_clock_pocket}] $x2 $y2]
        set y2 [lindex $pocket 1]
    } else {
        set pocket [list $x1 $y $x2 [expr {$y + $sram_clock_pocket}]]
        set y [lindex $pocket 3]
    }
    lappend channels [list [units $x1] [units $y] [units $x2] [units $y2]]
    odb::dbBlockage_create $block {*}[lindex $channels end]
    set soft [odb::dbBlockage_create $block {*}[lmap value $pocket {units $value}]]
    $soft setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Read south to north from the pin file, centred on the east edge. Every port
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
set y [expr {($die_height - $span * $track) / 2}]
set y [expr {0.012 + round(($y - 0.012) / $track) * $track}]
foreach pin $pin_order {
    if {$pin eq ""} {
        set y [expr {$y + $pin_gap_tracks * $track}]
        continue
    }
    place_pin -pin_name $pin -layer $pin_layer \
        -location [list [expr {$die_width - $pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.024]
    set y [expr {$y + $pin_pitch_tracks * $track}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Row pieces in a channel go, with their taps, since no cell may use them.
# A row that straddles the mouth of a channel lies in the halo too.
proc inside {box channel} {
    lassign $channel x1 y1 x2 y2
    expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}
foreach channel $channels {
    foreach inst [$block getInsts] {
        if {[inside [$inst getBBox] $channel]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach row [$block getRows] {
        if {[inside [$row getBBox] $channel]} {
            odb::dbRow_destroy $row
        }
    }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails under every row and M5 straps over the whole slice. Over an
# SRAM the straps come from its own grid at the same pitch and land on its M4
# supply pins. The M5 straps are the slice's supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $grid_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $grid_layer -width $grid_strap_width \
    -pitch $grid_strap_pitch -offset $grid_strap_offset -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $grid_layer]

define_pdn_grid -name sram -macro -cells $kit_sram -grid_over_boundary
add_pdn_connect -grid sram -layers [list M4 $grid_layer]

pdngen

# ----------------------------------------------------------------------------
# Supply vias beside SRAM signal pins
# ----------------------------------------------------------------------------
# The SRAMs are empty boxes in the GDS, so only the grid's own vias meet the
# signal wires at their pins there, and the router does not know the
# tip-to-tip rule. Stop on any M4 via shape over an SRAM that comes within
# 40 nm of its pin column.

set pin_column  0.024
set tip_spacing 0.040
set near_pins   {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            foreach shape [$sbox getViaBoxes] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                set x1 [microns [$shape xMin]]
                set x2 [microns [$shape xMax]]
                set y1 [microns [$shape yMin]]
                set y2 [microns [$shape yMax]]
                foreach place $sram_places {
                    lassign $place inst x y
                    if {$x1 < $x || $x2 > $x + $sram_width} continue
                    if {$y2 < $y || $y1 > $y + $sram_height} continue
                    if {[$inst getOrient] in {R0 MX}} {
                        set gap [expr {$x1 - ($x + $pin_column)}]
                    } else {
                        set gap [expr {$x + $sram_width - $pin_column - $x2}]
                    }
                    if {$gap < $tip_spacing - 1e-6} {
                        lappend near_pins [format "%s %s at x %.3f y %.3f, %.3f um from the pins" \
                            [$inst getName] $net_name $x1 $y1 $gap]
                    }
                }
            }
        }
    }
}
if {[llength $near_pins]} {
    puts [join $near_pins \n]
    error "[llength $near_pins] supply vias lie under $tip_spacing um from SRAM signal pins"
}
