# hold delay cells of the final layout by what their chain feeds, for the
# run records; a diagnostic, not a check
source [file join [file dirname [info script]] load.tcl]
read_db $PNR_DIR/final.odb
set block [ord::get_db_block]

proc is_hold {inst} {
    string match "hold*" [$inst getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# first driver ahead of a chain of hold cells: a port, or a cell
proc chain_root {inst} {
    while {1} {
        set net [input_net $inst]
        set driver [net_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [list port [$bterm getName]]
            }
            return [list none ""]
        }
        set inst [$driver getInst]
        if {![is_hold $inst]} {
            return [list cell $inst]
        }
    }
}

# first load behind a chain of hold cells
proc chain_load {inst} {
    while {1} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[is_hold [$iterm getInst]]} {
                    set next [$iterm getInst]
                } else {
                    return [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
                }
            }
        }
        if {$next eq ""} {
            return [list port ""]
        }
        set inst $next
    }
}

# the port behind a port buffer
proc buffered_port {inst} {
    foreach bterm [[input_net $inst] getBTerms] {
        return [$bterm getName]
    }
    return ""
}

set classes [dict create]
set ports [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    lassign [chain_root $inst] kind root
    lassign [chain_load $inst] master pin
    set port ""
    if {$kind eq "port"} {
        set port $root
    } elseif {$kind eq "cell" && [string match "port_buffer_*" [$root getName]]} {
        set port [buffered_port $root]
    }
    if {$port ne ""} {
        set class "input port"
        dict incr ports [regsub {\[.*} $port ""]
    } elseif {$master eq $MACRO_MASTER} {
        set class "bank input"
    } elseif {$pin eq "SI"} {
        set class "scan input"
    } elseif {$master eq "port"} {
        set class "output port"
    } else {
        set class "other"
    }
    dict incr classes $class
}

set lines [list "hold delay cells of $DESIGN_NAME: $total"]
foreach class [lsort [dict keys $classes]] {
    lappend lines [format "  %-12s %5d" $class [dict get $classes $class]]
}
lappend lines "  input ports by bus:"
foreach port [lsort [dict keys $ports]] {
    lappend lines [format "    %-14s %5d" $port [dict get $ports $port]]
}
set report [open $REPORTS_DIR/hold_cells.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
