# ============================================================================
# clocks.tcl  Clock arrival, skew and slew at the sinks, by scene
# ============================================================================

# Latency of the rising edge at a pin, midway between early and late.
proc clock_latency {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc clock_figure {value} {
    if {$value eq "-"} {
        return $value
    }
    format %.1f $value
}

proc clock_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins that launch to an output or capture from an input.
# Clocks and the scan enable, held by case analysis, are left out.
proc clock_port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk ring_clk scan_en}} {
            lappend inputs $port
        }
    }
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set found [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    return $found
}

# Per clock and scene: register latencies, the worst register on a port path
# against their mean, SRAM clock pins against it, and clock-pin slew.
proc clock_report {file} {
    set block [ord::get_db_block]
    set port_registers [clock_port_registers]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [string map {\\ ""} [$inst getName]]
        }
    }
    set out [open $file w]
    puts $out [format "%-6s %-9s %6s %8s %8s %8s %10s %10s %9s %9s" \
        scene clock sinks mean_ps min_ps max_ps port_dev_ps sram_dev_ps slew_ps sram_slew_ps]
    foreach scene [lmap item [sta::scenes] {$item name}] {
        foreach clock [lmap item [all_clocks] {get_name $item}] {
            set times {}
            set port_times {}
            set sram_pins {}
            set slew 0.0
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set inst [$pin instance]
                if {[get_full_name $inst] in $macros} {
                    lappend sram_pins $pin
                    continue
                }
                if {[string match ICG* [get_property [get_property $inst liberty_cell] name]]} continue
                set time [clock_latency $pin $scene $clock]
                if {$time eq ""} continue
                lappend times $time
                if {[dict exists $port_registers [get_full_name $inst]]} {
                    lappend port_times $time
                }
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
            set mean [clock_mean $times]
            set port_dev 0.0
            foreach time $port_times {
                set port_dev [expr {max($port_dev, abs($time - $mean))}]
            }
            set sram_dev "-"
            set sram_slew "-"
            foreach pin $sram_pins {
                set time [clock_latency $pin $scene $clock]
                if {$time eq ""} continue
                set sram_dev [expr {max($sram_dev eq "-" ? 0 : $sram_dev, abs($time - $mean))}]
                set sram_slew [expr {max($sram_slew eq "-" ? 0 : $sram_slew, [get_property $pin slew_max_rise])}]
            }
            puts $out [format "%-6s %-9s %6d %8.1f %8.1f %8.1f %10.1f %10s %9.1f %9s" $scene $clock \
                [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                $port_dev [clock_figure $sram_dev] $slew [clock_figure $sram_slew]]
        }
    }
    close $out
}
