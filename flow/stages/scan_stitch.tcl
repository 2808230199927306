# ============================================================================
# scan_stitch.tcl  Stage 4: scan chains stitched by location
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/scan.tcl

stage_open 3_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock, synchronizers as units
# ----------------------------------------------------------------------------
# The stages of a synchronizer stay together and in order, so that its first
# stage feeds only the second, in shift as in function, and no chain ends on
# a first stage. A first stage is a flop whose data comes from a flop of the
# other clock, or from input ports alone. Its second stage is the one flop
# that it feeds.

set flops [scan_flops SDFH*]
foreach flop $flops {
    set domain($flop) [scan_clock_root [$flop findITerm CLK]]
}

set first_stages {}
foreach flop $flops {
    set other 0
    set ports 0
    set rest 0
    foreach source [scan_cone $flop] {
        if {$source eq "port"} {
            incr ports
        } elseif {[info exists domain($source)] && $domain($source) ne $domain($flop)} {
            incr other
        } else {
            incr rest
        }
    }
    if {$other || ($ports && !$rest)} {
        lappend first_stages $flop
    }
}

set taken {}
set units {}
foreach flop $first_stages {
    if {[dict exists $taken $flop]} continue
    set unit [list $flop]
    dict set taken $flop 1
    set fed [scan_fanout $flop]
    if {[llength $fed] == 1} {
        set second [lindex $fed 0]
        if {[info exists domain($second)] && $domain($second) eq $domain($flop)
                && ![dict exists $taken $second]} {
            lappend unit $second
            dict set taken $second 1
        }
    }
    lappend units $unit
}
foreach flop $flops {
    if {![dict exists $taken $flop]} {
        lappend units [list $flop]
    }
}
puts "scan units: [llength $first_stages] first stages, [llength $units] units"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Serpentine over stripes of 20 rows: west to east, then back.

set stripe [expr {20 * $kit_row_height * $dbu}]
proc unit_key {unit} {
    global stripe
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {int($y / $stripe)}]
    list $band [expr {$band % 2 ? -$x : $x}]
}

set ring_units {}
set core_units {}
foreach unit $units {
    set clock $domain([lindex $unit 0])
    if {$clock eq "ring_clk"} {
        lappend ring_units [list [unit_key $unit] $unit]
    } elseif {$clock eq "core_clk"} {
        lappend core_units [list [unit_key $unit] $unit]
    } else {
        error "[[lindex $unit 0] getName] is clocked from '$clock'"
    }
}
# The sort is stable, so the stripe, sorted last, is the major key.
proc serpentine {keyed} {
    lmap item [lsort -integer -index {0 0} [lsort -integer -index {0 1} $keyed]] {lindex $item 1}
}
set ring_units [serpentine $ring_units]
set core_units [serpentine $core_units]

# A first stage must not end a chain: move it ahead of its neighbour.
proc chain_end_safe {units} {
    global first_stages
    set last [lindex $units end]
    if {[llength $last] == 1 && [lindex $last 0] in $first_stages} {
        set units [lreplace $units end-1 end [lindex $units end] [lindex $units end-1]]
    }
    return $units
}

# Chain 0 runs through the ring station first and crosses to core_clk once,
# through a lockup latch; chain 1 holds core_clk flops alone.
set ring_count 0
foreach unit $ring_units { incr ring_count [llength $unit] }
set core_count 0
foreach unit $core_units { incr core_count [llength $unit] }
set split 0
set count $ring_count
foreach unit $core_units {
    if {$count >= ($ring_count + $core_count) / 2} break
    incr count [llength $unit]
    incr split
}
set chain_units(0) [concat $ring_units [list lockup] [lrange $core_units 0 $split-1]]
set chain_units(1) [chain_end_safe [lrange $core_units $split end]]
set chain_units(0) [chain_end_safe $chain_units(0)]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so every flop inverts the shifted data.

set lockup_master [[ord::get_db] findMaster $kit_lockup]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $report_dir/scan_chains.txt w]

for {set chain 0} {$chain < 2} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last_flop ""
    set length 0
    set span 0
    foreach unit $chain_units($chain) {
        if {$unit eq "lockup"} {
            # Latch open while the ring clock is low, clocked as the flop before it.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $net
            lassign [$last_flop getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $report "chain $chain lockup [$latch getName]"
            set previous $net
            continue
        }
        foreach flop $unit {
            if {$last_flop ne ""} {
                lassign [$last_flop getLocation] x0 y0
                lassign [$flop getLocation] x1 y1
                incr span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            set last_flop $flop
            incr length
            puts $report "chain $chain flop [$flop getName]"
        }
    }

    # The scan output was tied low in the netlist; a buffer now drives it.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [$last_flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "scan chain %d: %d flops, %.0f um from flop to flop" $chain $length [expr {$span / double($dbu)}]]
}
close $report

global_connect
stage_save 4_scan_stitch
