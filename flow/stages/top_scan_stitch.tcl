# ============================================================================
# top_scan_stitch.tcl  Top stage 4: the top's own chains by location
# ============================================================================

source flow/qsf_top/procs.tcl
source flow/lib/scan.tcl

top_open 3_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock, synchronizers as units
# ----------------------------------------------------------------------------
# The slices' chains pass through their own scan pins and are not touched.
# A first stage is a flop fed from the other clock, or from input ports
# alone, and it stays directly ahead of the one flop that it feeds.

set flops [scan_flops SDFH*]
foreach flop $flops {
    set domain($flop) [scan_clock_root [$flop findITerm CLK]]
}

set first_stages {}
foreach flop $flops {
    set other 0
    set ports 0
    set rest  0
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

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Serpentine over stripes of 20 rows, west to east and back. The strip is
# one or two stripes and the spine a tall stack of short ones.

set stripe [expr {20 * $kit_row_height * $dbu}]
proc unit_key {unit} {
    global stripe
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {int($y / $stripe)}]
    list $band [expr {$band % 2 ? -$x : $x}]
}

proc serpentine {keyed} {
    lmap item [lsort -integer -index {0 1} [lsort -integer -index {0 0} $keyed]] {lindex $item 1}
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
set ring_units [serpentine $ring_units]
set core_units [serpentine $core_units]

proc chain_end_safe {units} {
    global first_stages
    set last [lindex $units end]
    if {[llength $last] == 1 && [lindex $last 0] in $first_stages} {
        set units [lreplace $units end-1 end [lindex $units end] [lindex $units end-1]]
    }
    return $units
}

# The first chain starts in the ring station and passes to core_clk once,
# through a lockup latch, so that both chains hold half of the flops.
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
lassign $scan_chain_ports first_port second_port
set chain_units($first_port)  [chain_end_safe [concat $ring_units [list lockup] [lrange $core_units 0 $split-1]]]
set chain_units($second_port) [chain_end_safe [lrange $core_units $split end]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so every flop inverts the shifted data.

set lockup_master [[ord::get_db] findMaster $kit_lockup]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $report_dir/scan_chains.txt w]

foreach chain $scan_chain_ports {
    set previous  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last_flop ""
    set length    0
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
            [$flop findITerm SI] connect $previous
            set previous  [[$flop findITerm QN] getNet]
            set last_flop $flop
            incr length
            puts $report "chain $chain flop [$flop getName]"
        }
    }

    # The netlist ties the scan output low, through a net that may serve
    # other ties too. The port gets a net of its own, and a driver left
    # with no load goes.
    set port    [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
    $port connect $out_net
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach term [$driver getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [$last_flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: $length flops"
}
close $report

global_connect
stage_save 4_scan_stitch
