# ============================================================================
# placed_design.tcl  Constraint, macro and supply checks of a placed block
# ============================================================================
# Exits 1 on an unconstrained endpoint, an SDC object that matches nothing,
# an illegal macro or an unconnected supply pin.

source flow/lib/stage.tcl

set stage   $::env(FLOW_STAGE)
set sdc     [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $design_sdc}]
set faults  0

proc fault {text} {
    global faults
    puts "FAIL  $text"
    incr faults
}

stage_read_views
read_db $stage_dir/$stage.odb
set ::clock_tree_built [stage_has_tree $stage]
source $kit_dir/setRC.tcl

# A damaged copy for the check's own test cases
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read with its messages captured, so a query that matches
# nothing shows as a warning in the text.

sta::redirect_string_begin
read_sdc $sdc
set sdc_text [sta::redirect_string_end]
foreach line [split $sdc_text \n] {
    if {[regexp {(?i)warning|error} $line]} {
        fault "constraint: [string trim $line]"
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
foreach line [split $setup_text \n] {
    if {[string trim $line] ne ""} {
        fault "timing setup: [string trim $line]"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 10} {
    fault "[expr {$unconnected - 10}] more supply pins unconnected"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "placed design checks of $stage: [llength $macros] macros, $faults faults"
if {$faults} {
    exit 1
}
