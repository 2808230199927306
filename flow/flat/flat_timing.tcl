# ============================================================================
# flat_timing.tcl  Flat timing of the top and its slices
# ============================================================================

source flow/lib/stage.tcl

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set name        ${mode}_[string tolower $corner]
set top_spef    $::env(FLAT_TOP_SPEF)
set slice_spef  $::env(FLAT_SLICE_SPEF)

foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $top_spef $slice_spef $::env(FLAT_SDC)] {
    if {![file readable $file]} {
        error "flat timing: $file is missing"
    }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The hierarchy is kept, because a slice's SPEF is read under its instance
# and names the slice's own ports.

stage_read_views $corner
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier qsf_top

# The copies of the slice are uniquified as qsf_slice_u_slice1 and so on.
set slices [lsort -dictionary [lmap cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ qsf_slice*" *] {
    get_full_name $cell
}]]
if {[llength $slices] != 8} {
    error "flat timing: [llength $slices] slice instances, expected 8"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# As at sign-off: the mode's SDC with its derates and uncertainty, clocks
# propagated, on-chip variation, and recovery, removal and gating checks.

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
set sta_crpr_enabled                    1

proc slice_pins {pins} {
    lsearch -all -inline -glob [lmap pin $pins { get_full_name $pin }] u_slice*
}

# The top's SDC bounds ring_clk to core_clk, its one crossing. Inside the
# slices every crossing is bounded by a core_clk period without hold checks
# (qsf_slice.sdc, clock crossings), so the same bounds are set here on the
# slices' own endpoints. In shift both clocks are one domain.
if {$mode eq "func"} {
    set core_ends [slice_pins [all_registers -data_pins -clock core_clk]]
    set ring_ends [slice_pins [all_registers -data_pins -clock ring_clk]]

    # ring station request and held data into the slices' core registers
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins $core_ends]
    # no hold relation between unrelated edges
    set_false_path -hold -from [get_clocks ring_clk] -to [get_pins $core_ends]

    # core acknowledge and held data into the slices' ring stations
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins $ring_ends]
    # no hold relation between unrelated edges
    set_false_path -hold -from [get_clocks core_clk] -to [get_pins $ring_ends]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Read after the SDC, whose port budgets ask for clock arrivals: a net's
# reduced model is kept from then on.

read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# A driver without parasitics counts only where its net has a load; the
# full adders' unused carry outputs and a few dangling buffers have none.
proc leaf_pins {pin} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf]} {
            lappend found $other
        }
    }
    $pins finish
    return $found
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set open_drivers 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        incr unannotated
        continue
    }
    set loads [lsearch -all [lmap other [leaf_pins $pin] { $other is_load }] 1]
    if {[llength $loads]} {
        incr unannotated
    } else {
        incr open_drivers
    }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Every endpoint's worst path, once for each side, gives WNS, TNS, the
# failing count, and the worst slack at the endpoints of each slice and of
# the top, apart for paths that start in the same part (within) and paths
# that come in from another (into).

proc slice_of {pin_name} {
    if {[regexp {^(u_slice\d+)/} $pin_name -> slice]} {
        return $slice
    }
    return top
}

proc endpoint_summary {side} {
    set summary [dict create worst INF total 0.0 fails 0]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        set start [slice_of [get_full_name [$end startpoint]]]
        set place [slice_of [get_full_name [$end pin]]]
        set from  [expr {$start eq $place ? "within" : "into"}]
        dict set summary worst [expr {min([dict get $summary worst], $slack)}]
        if {$slack < 0} {
            dict incr summary fails
            dict set summary total [expr {[dict get $summary total] + $slack}]
        }
        set key [list $place $from]
        if {![dict exists $summary ends $key] || $slack < [dict get $summary ends $key]} {
            dict set summary ends $key $slack
        }
    }
    return $summary
}

set setup [endpoint_summary max]
set hold  [endpoint_summary min]

with_output_to_variable pulse_text { report_check_types -min_pulse_width -violators }
set pulse_fails [regexp -all -line {VIOLATED} $pulse_text]

# ----------------------------------------------------------------------------
# Slice ports
# ----------------------------------------------------------------------------
# A hierarchical pin has no timing node. An input is read at the slice's
# cells right behind it and an output at the slice's cell that drives it,
# so the few microns of wire between that cell and the pin count to the top.
# Each slice's clock arrival is the mean, early and late, over its
# rising-edge registers: the slice's own port delays count from the early
# or late arrival of a register at that mean.

proc clock_means {clock} {
    set sums {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) == Inf || abs($late) == Inf} continue
        set place [slice_of [get_full_name $pin]]
        if {![dict exists $sums $place]} {
            dict set sums $place {0.0 0.0 0}
        }
        lassign [dict get $sums $place] early_sum late_sum count
        dict set sums $place [list [expr {$early_sum + $early}] [expr {$late_sum + $late}] [incr count]]
    }
    return $sums
}

proc extreme {pins property pick} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) != Inf} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return -
    }
    format %.1f [tcl::mathfunc::$pick {*}$values]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set paths $report_dir/${name}_paths.txt
set out [open $paths w]
foreach side {max min} {
    puts $out [format "%-5s %9s  %-60s  %s" $side slack startpoint endpoint]
    set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 19] {
        puts $out [format "%-5s %9.1f  %-60s  %s" $side [sta::time_sta_ui [$end slack]] \
            [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
    }
    puts $out ""
}
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
report_check_types -min_pulse_width -violators -digits 1 >> $paths

# ----------------------------------------------------------------------------
# Port times
# ----------------------------------------------------------------------------

# A port's budget is against its own clock. Paths that cross to the other
# clock (into a synchronizer, under their own bound) are cut while the port
# times are read, so that they set no required time at a port.
set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]

set ports [open $report_dir/${name}_ports.tsv w]
puts $ports [join {slice port direction arrival_max arrival_min required_max required_min} \t]
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set port [get_property $pin name]
        if {[get_property $pin is_clock] || $port in {core_clk ring_clk}} continue
        set direction [get_property $pin direction]
        set inside {}
        foreach leaf [leaf_pins $pin] {
            if {![string match $slice/* [get_full_name $leaf]]} continue
            if {($direction eq "input" && [$leaf is_load]) || ($direction eq "output" && [$leaf is_driver])} {
                lappend inside $leaf
            }
        }
        puts $ports [join [list $slice $port $direction \
            [extreme $inside arrival_max max] [extreme $inside arrival_min min] \
            [extreme $inside required_max min] [extreme $inside required_min max]] \t]
    }
}
close $ports

set means [open $report_dir/${name}_clocks.tsv w]
puts $means [join {place clock early late registers} \t]
foreach clock {core_clk ring_clk} {
    dict for {place sum} [clock_means $clock] {
        lassign $sum early late count
        puts $means [join [list $place $clock [format %.1f [expr {$early / $count}]] \
            [format %.1f [expr {$late / $count}]] $count] \t]
    }
}
close $means

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc ps {value} {
    if {$value eq "INF"} {
        return "      none"
    }
    format "%10.1f ps" $value
}

set passed [expr {[dict get $setup worst] >= 0 && [dict get $hold worst] >= 0 && $pulse_fails == 0
                  && $unannotated == 0}]

set summary [open $report_dir/${name}.txt w]
puts $summary [format "%-24s %s" mode $mode]
puts $summary [format "%-24s %s" corner $corner]
puts $summary [format "%-24s %s" top_netlist $::env(FLAT_TOP_NETLIST)]
puts $summary [format "%-24s %s" top_spef $top_spef]
puts $summary [format "%-24s %s" slice_netlist $::env(FLAT_SLICE_NETLIST)]
puts $summary [format "%-24s %s" slice_spef $slice_spef]
puts $summary [format "%-24s %s" sdc $::env(FLAT_SDC)]
puts $summary [format "%-24s %10d" cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]]
puts $summary [format "%-24s %10d" unannotated_drivers $unannotated]
puts $summary [format "%-24s %10d" open_drivers $open_drivers]
puts $summary [format "%-24s %s" setup_wns [ps [dict get $setup worst]]]
puts $summary [format "%-24s %s" setup_tns [ps [dict get $setup total]]]
puts $summary [format "%-24s %10d" setup_fails [dict get $setup fails]]
puts $summary [format "%-24s %s" hold_wns [ps [dict get $hold worst]]]
puts $summary [format "%-24s %s" hold_tns [ps [dict get $hold total]]]
puts $summary [format "%-24s %10d" hold_fails [dict get $hold fails]]
puts $summary [format "%-24s %10d" pulse_width_fails $pulse_fails]
foreach place [concat $slices top] {
    foreach from {within into} {
        foreach {side ends} [list setup $setup hold $hold] {
            set key [list $place $from]
            if {[dict exists $ends ends $key]} {
                puts $summary [format "%-24s %s" ${side}_${place}_$from [ps [dict get $ends ends $key]]]
            }
        }
    }
}
puts $summary [format "%-24s %s" result [expr {$passed ? "pass" : "fail"}]]
close $summary

if {!$passed} {
    puts "flat timing $mode $corner: negative slack or unannotated nets, see $report_dir/${name}.txt"
    exit 1
}
