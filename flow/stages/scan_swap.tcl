# ============================================================================
# scan_swap.tcl  Stage 2: every flop becomes its scan twin
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/scan.tcl

stage_open 1_floorplan

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# A scan flop has the pins of the plain one plus SE and SI, so each flop is
# rebuilt under its own name. SI stays open until the chains are stitched.
set swapped 0
foreach flop [scan_flops DFFHQN*] {
    set master [[$flop getMaster] getName]
    regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base flavour
    set twin [[ord::get_db] findMaster "[dict get $kit_scan_twin $base]_$flavour"]

    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    $flop rename "$name.plain"
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    odb::dbInst_destroy $flop
    incr swapped
}

set left [llength [scan_flops DFFHQN*]]
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left} {
    error "$left flops have no scan twin"
}

global_connect
stage_save 2_scan_swap
