# ============================================================================
# slice_evictions.tcl  Slice ECO 1: EVICTIONS counter on the routed slice
# ============================================================================

source flow/lib/stage.tcl
source flow/stages/eco_procs.tcl

set release_dir $::env(ECO_RELEASE_DIR)
set eco_stage   12_eco

# The functional mode is named before its constraints are read, as in the
# release's own ECO stage.
stage_read_views {SS FF}
read_db $release_dir/11_final.odb
set ::clock_tree_built 1
set_mode func
stage_settings
eco_add_modes kit_liberty

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Release figures
# ----------------------------------------------------------------------------

eco_extract $stage_dir/${eco_stage}_release.spef
set figures_before [eco_figures]
set cells_release  [eco_cells]
set pins_release   [eco_net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------
# Synthesis keeps every register's name ahead of a '$' and the kind of flop,
# with its brackets escaped, and every flop has only QN, so each register is
# read inverted.

set register_table [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut  [string first {$} $name]
    if {$cut > 0} {
        dict set register_table [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
    }
}

proc register_inst {name} {
    global register_table
    if {![dict exists $register_table $name]} {
        error "register $name not found"
    }
    dict get $register_table $name
}

proc register_inverted {name} {
    set inst [register_inst $name]
    set pin  [$inst findITerm QN]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "register $name has no QN net"
    }
    $pin getNet
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

set eco_prefix eco1_evictions
set new_cells  {}

# Brackets in a name are stored escaped, as the netlist reader stores those
# of synthesis. Unescaped, the timer takes them for a bus bit, and the
# extracted parasitics of every net on such a cell no longer match its pins.
proc eco_name {name} {
    global eco_prefix
    string map [list "\[" "\\\[" "\]" "\\\]"] ${eco_prefix}_$name
}

proc new_net {name} {
    global block
    odb::dbNet_create $block [eco_name $name]
}

# Gate MASTER named NAME with its inputs in pin order; returns its output
# net, NAME_out, since a net and a cell may not share a name in Verilog.
proc gate {master name pins inputs} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] [eco_name $name]]
    foreach pin $pins net $inputs {
        [$inst findITerm $pin] connect $net
    }
    if {![regexp {^(.*?)(\[\d+\])?$} $name -> stem index]} {
        error "bad gate name $name"
    }
    set output [new_net ${stem}_out$index]
    [$inst findITerm Y] connect $output
    lappend new_cells $inst
    return $output
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The access is decoded from the ring station's registers, the reply from
# the register block's, as the RTL does.

set access_valid_n  [register_inverted u_ring.acc_valid]
set access_write_n  [register_inverted u_ring.acc_write]
set reply_pending_n [register_inverted u_regs.reply_pending]
set reset_n         [register_inverted rst_n]
set take_n          [register_inverted u_victims.take]
for {set bit 0} {$bit < 8} {incr bit} {
    set access_addr_n($bit) [register_inverted "u_ring.acc_addr\[$bit\]"]
    set reply_addr_n($bit)  [register_inverted "u_regs.reply_addr\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
    set core_state_n($bit) [register_inverted "u_ring.core_state\[$bit\]"]
}

# ----------------------------------------------------------------------------
# Access to 0x0D
# ----------------------------------------------------------------------------
# Address 0x0D has bits 0, 2 and 3 set.

set access_low   [gate NOR3x1 access_low {A B C} [list $access_addr_n(0) $access_addr_n(2) $access_addr_n(3)]]
set access_high  [gate AND4x1 access_high {A B C D} \
    [list $access_addr_n(4) $access_addr_n(5) $access_addr_n(6) $access_addr_n(7)]]
set access_valid [gate INVx1 access_valid {A} [list $access_valid_n]]
set access_hit   [gate AND4x1 access_hit {A B C D} [list $access_low $access_addr_n(1) $access_high $access_valid]]
set write_valid  [gate NOR2x1 write_valid {A B} [list $access_valid_n $access_write_n]]
set clear        [gate AND4x2 clear {A B C D} [list $access_low $access_addr_n(1) $access_high $write_valid]]

# ----------------------------------------------------------------------------
# Reply status
# ----------------------------------------------------------------------------
# The register is now known, so an access to it answers OK where it
# answered NO_TARGET, bit 1 of the status.

set status_flop [register_inst "u_regs.reply_status\[1\]"]
set status_pin  [$status_flop findITerm D]
set status_old  [$status_pin getNet]
set access_miss [gate INVx1 access_miss {A} [list $access_hit]]
$status_pin disconnect
set status_new  [gate AND2x2 status {A B} [list $status_old $access_miss]]
$status_pin connect $status_new

# ----------------------------------------------------------------------------
# Counter
# ----------------------------------------------------------------------------
# Each flop stands in the place of its RTL register, clocked from the leaf
# of the REJECTED counter's bit beside it. The increment is computed on the
# count as it stands, and the clear and reset come last, so that the decode
# of the access does not lie ahead of the carry:
#   bit 0     D = rst_n & (clear ? take : count ^ increment)
#   bit 1..15 D = rst_n & !clear & (count ^ (increment & lower bits all ones))
# where increment = take & !(count all ones).

set scan_enable    [[[register_inst "u_regs.rejected\[0\]"] findITerm SE] getNet]
set reset_buffered [gate BUFx2 reset {A} [list $reset_n]]
set flop_master    [$db findMaster SDFHx1_ASAP7_75t_R]

for {set bit 0} {$bit < 16} {incr bit} {
    set flop [odb::dbInst_create $block $flop_master "u_regs.evictions\\\[$bit\\\]\$_DFF_P_"]
    set clock [[[register_inst "u_regs.rejected\[$bit\]"] findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    set count_n($bit) [new_net "count_n\[$bit\]"]
    [$flop findITerm QN] connect $count_n($bit)
    set counter_flop($bit) $flop
    lappend new_cells $flop
}

# Lower bits all ones, in groups of four
for {set group 0} {$group < 4} {incr group} {
    set first [expr {4 * $group}]
    set ones_1($group) [gate INVx1 "ones_1\[$group\]" {A} [list $count_n($first)]]
    set ones_2($group) [gate NOR2x1 "ones_2\[$group\]" {A B} \
        [list $count_n($first) $count_n([expr {$first + 1}])]]
    set ones_3($group) [gate NOR3x1 "ones_3\[$group\]" {A B C} \
        [list $count_n($first) $count_n([expr {$first + 1}]) $count_n([expr {$first + 2}])]]
    set ones_upper     [gate NOR2x1 "ones_upper\[$group\]" {A B} \
        [list $count_n([expr {$first + 2}]) $count_n([expr {$first + 3}])]]
    set group_ones($group) [gate AND2x2 "group_ones\[$group\]" {A B} [list $ones_2($group) $ones_upper]]
}
set groups_below(1) $group_ones(0)
set groups_below(2) [gate AND2x2 groups_below_2 {A B} [list $group_ones(0) $group_ones(1)]]
set groups_below(3) [gate AND3x1 groups_below_3 {A B C} [list $group_ones(0) $group_ones(1) $group_ones(2)]]
set all_ones        [gate AND4x1 all_ones {A B C D} \
    [list $group_ones(0) $group_ones(1) $group_ones(2) $group_ones(3)]]

# Increment, one driver for each half of the count
set increment_low  [gate NOR2x2 increment_low {A B} [list $take_n $all_ones]]
set increment_high [gate NOR2x2 increment_high {A B} [list $take_n $all_ones]]

for {set bit 0} {$bit < 16} {incr bit} {
    set group [expr {$bit / 4}]
    set position [expr {$bit % 4}]
    set increment [expr {$bit < 8 ? $increment_low : $increment_high}]
    set terms [list $increment]
    if {$group} { lappend terms $groups_below($group) }
    if {$position} { lappend terms [set ones_${position}($group)] }
    switch [llength $terms] {
        1 { set carry($bit) $increment }
        2 { set carry($bit) [gate AND2x2 "carry\[$bit\]" {A B} $terms] }
        3 { set carry($bit) [gate AND3x1 "carry\[$bit\]" {A B C} $terms] }
    }
}

# Clear and reset
set take        [gate INVx1 take {A} [list $take_n]]
set clear_n     [gate INVx1 clear_n {A} [list $clear]]
set next_0      [gate XNOR2x1 "next\[0\]" {A B} [list $count_n(0) $carry(0)]]
set kept_0_n    [gate AOI22x1 "kept_n\[0\]" {A1 A2 B1 B2} [list $clear $take $clear_n $next_0]]
set data        [gate NOR2x1 "data\[0\]" {A B} [list $reset_buffered $kept_0_n]]
[$counter_flop(0) findITerm D] connect $data
for {set bit 1} {$bit < 16} {incr bit} {
    set next_n [gate XOR2x1 "next_n\[$bit\]" {A B} [list $count_n($bit) $carry($bit)]]
    set data   [gate NOR3x1 "data\[$bit\]" {A B C} [list $reset_buffered $clear $next_n]]
    [$counter_flop($bit) findITerm D] connect $data
}

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------
# The ring station takes the register block's read data when the access is
# done in CORE_ACCESS (state 1). At 0x0D that data was 0, so the count is
# ORed into the D input of each reply_data flop of bits 15 to 0.

set reply_low     [gate NOR3x1 reply_low {A B C} [list $reply_addr_n(0) $reply_addr_n(2) $reply_addr_n(3)]]
set reply_high    [gate AND4x1 reply_high {A B C D} \
    [list $reply_addr_n(4) $reply_addr_n(5) $reply_addr_n(6) $reply_addr_n(7)]]
set reply_access  [gate NOR2x1 reply_access {A B} [list $reply_pending_n $core_state_n(0)]]
set reply_address [gate AND3x1 reply_address {A B C} [list $reply_low $reply_addr_n(1) $reply_high]]
set read_select   [gate AND3x1 read_select {A B C} [list $reply_address $reply_access $core_state_n(1)]]
set read_select_n [gate INVx2 read_select_n {A} [list $read_select]]

for {set bit 0} {$bit < 16} {incr bit} {
    set data_pin [[register_inst "u_ring.reply_data\[$bit\]"] findITerm D]
    set data_old [$data_pin getNet]
    set read_bit [gate NOR2x1 "read\[$bit\]" {A B} [list $read_select_n $count_n($bit)]]
    $data_pin disconnect
    set data_new [gate OR2x2 "reply_data\[$bit\]" {A B} [list $data_old $read_bit]]
    $data_pin connect $data_new
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new flops enter the chain just ahead of REJECTED bit 15. Sixteen more
# inversions leave the chain's polarity as it was.

set chain_next [[register_inst "u_regs.rejected\[15\]"] findITerm SI]
set previous   [$chain_next getNet]
$chain_next disconnect
for {set bit 0} {$bit < 16} {incr bit} {
    [$counter_flop($bit) findITerm SI] connect $previous
    set previous $count_n($bit)
}
$chain_next connect $previous

global_connect

# The chain trace of the release gets the new flops ahead of the same flop.
set trace_in  [open $release_dir/reports/scan_chains.txt]
set trace_out [open $report_dir/scan_chains.txt w]
set splice_at [[register_inst "u_regs.rejected\[15\]"] getName]
set spliced   0
foreach line [split [string trimright [read $trace_in] \n] \n] {
    lassign [split $line " "] word chain kind name
    if {$kind eq "flop" && $name eq $splice_at} {
        for {set bit 0} {$bit < 16} {incr bit} {
            puts $trace_out "chain $chain flop [$counter_flop($bit) getName]"
            incr chain_length($chain)
        }
        set spliced 1
    }
    puts $trace_out $line
    if {$kind eq "flop"} {
        incr chain_length($chain)
    }
}
close $trace_in
close $trace_out
if {!$spliced} {
    error "$splice_at is on no chain of the release's trace"
}
foreach chain [lsort [array names chain_length]] {
    puts "scan chain $chain: $chain_length($chain) flops"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every new cell starts at the mean place of the cells it joins, in a few
# passes so that cells between new cells settle too. The fillers make room
# and come back wherever no new cell stands; every other cell is locked.

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
foreach inst $new_cells {
    dict set place $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $place $neighbour]} {
                    lassign [dict get $place $neighbour] x y
                } else {
                    lassign [cell_centre $neighbour] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

foreach inst $new_cells {
    lassign [dict get $place $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
eco_lock_unchanged $cells_release
detailed_placement
eco_unlock
check_placement -verbose

# Fillers that no new cell overlaps return in their places and names.
set site [expr {round($kit_site_width * [$block getDbUnitsPerMicron])}]
set taken [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
        dict set taken [list $x [$box yMin]] 1
    }
}
set fillers_removed 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set master_object [$db findMaster $master]
    set clash 0
    for {set left $x} {$left < $x + [$master_object getWidth]} {incr left $site} {
        if {[dict exists $taken [list $left $y]]} {
            set clash 1
            break
        }
    }
    if {$clash} {
        incr fillers_removed
        continue
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "fillers under new cells: $fillers_removed of [llength $fillers]"
filler_placement $kit_fill
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set changes [eco_cell_changes $cells_release [eco_cells]]
set touched [eco_touched_nets $pins_release [eco_net_pins] $changes]
puts "nets touched: [llength $touched], wires taken away: [eco_destroy_wires $touched]"

global_route -end_incremental -congestion_report_file $report_dir/${eco_stage}_congestion.rpt

# Routed plainly, the router moved 61 sound nets out of the way of the new
# wires, one of them a clock net 40 um from any new cell (run slice-e1).
# Every other net's wiring is therefore copied into special wiring, which
# the router takes as fixed, and its own wire is detached while the touched
# nets are routed. Where a new pin is hemmed in by held wires, the nets of
# those markers are freed for a second pass.
proc hold_wire {net} {
    set wire    [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes  [odb::dbWireShapeItr]
    set shape   [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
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

proc hold_nets {free} {
    global block
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free [$net getName]]} continue
        lappend held $net [hold_wire $net]
    }
    return $held
}

proc release_nets {held} {
    foreach {net wire} $held {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "the router wired held net [$net getName]"
        }
        $wire attach $net
    }
}

# Nets named by the router's markers in a check report
proc marker_nets {file} {
    set nets [dict create]
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string match "*srcs:*" $line]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                dict set nets $name 1
            }
        }
    }
    close $in
    return [dict keys $nets]
}

set free [dict create]
foreach name $touched {
    dict set free $name 1
}
lassign [split $route_layers -] bottom_layer top_layer
for {set pass 1} {$pass <= 2} {incr pass} {
    set held [hold_nets $free]
    puts "route pass $pass: [expr {[llength $held] / 2}] nets held"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/${eco_stage}_route_drc.txt -verbose 1
    set markers [stage_route_violations $report_dir/${eco_stage}_route_pass$pass.txt]
    release_nets $held
    if {!$markers} break
    set freed {}
    foreach name [marker_nets $report_dir/${eco_stage}_route_pass$pass.txt] {
        if {![dict exists $free $name]} {
            dict set free $name 1
            lappend freed $name
        }
    }
    puts "route pass $pass: $markers markers, nets freed: [join $freed { }]"
}

set violations [stage_route_violations $report_dir/${eco_stage}_route_check.txt]
puts "router violations: $violations"
if {$violations} {
    write_db $stage_dir/${eco_stage}_failed.odb
    error "$violations router violations after the ECO's routing"
}
set antenna_faults [check_antennas -report_file $report_dir/${eco_stage}_antenna.txt]
if {$antenna_faults} {
    write_db $stage_dir/${eco_stage}_failed.odb
    error "$antenna_faults antenna violations on the ECO's wires"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

eco_extract $stage_dir/${eco_stage}.spef
set figures [eco_figures]
set needs   [eco_needs $figures]
puts "ECO needs: $needs"

# ----------------------------------------------------------------------------
# Database, netlist, parasitics and reports
# ----------------------------------------------------------------------------

write_db $stage_dir/${eco_stage}.odb
write_def $stage_dir/${eco_stage}.def
write_verilog -remove_cells $kit_fill $stage_dir/${eco_stage}.v

set changes [eco_cell_changes $cells_release [eco_cells]]
set note [expr {[llength $needs] ? "failing after the ECO: [join $needs {, }]" : "every check of the session passes"}]
eco_report $report_dir/${eco_stage}.txt $figures_before $figures $changes $touched $note
stage_report_timing $eco_stage
if {[llength $needs]} {
    error "the ECO leaves [join $needs {, }] failing"
}
