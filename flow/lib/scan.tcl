# ============================================================================
# scan.tcl  Flop queries shared by the scan swap and stitch
# ============================================================================

# The clock port behind a clock pin, through buffers, inverters and gates.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set port [$net get1stBTerm]
        if {$port ne "NULL"} {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input "NULL"
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc scan_is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Registers and input ports in the fan-in of a flop's D pin, through up to
# four levels of logic; "port" stands for an input port.
proc scan_cone {flop} {
    set found {}
    set todo [list [list [[$flop findITerm D] getNet] 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net depth
        if {$net eq "NULL"} continue
        if {[$net get1stBTerm] ne "NULL"} {
            dict set found port 1
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[scan_is_register $inst] || [$inst isBlock] || $depth >= 4} {
            dict set found $inst 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend todo [list [$iterm getNet] [expr {$depth + 1}]]
            }
        }
    }
    dict keys $found
}

# Registers whose D pin a flop's output reaches through up to four levels
# of logic.
proc scan_fanout {flop} {
    set found {}
    set todo [list [list [[$flop findITerm QN] getNet] 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net depth
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[scan_is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set found $inst 1
                }
            } elseif {$depth < 4 && ![$inst isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend todo [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            } else {
                dict set found $inst 1
            }
        }
    }
    dict keys $found
}

proc scan_flops {pattern} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
