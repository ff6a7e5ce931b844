# rise arrival at a clock pin, midway between early and late
proc clock_pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# clock pins of a clock's registers, clock gates and tree cells left out,
# and the clock pins of every macro
proc clock_sinks {clock} {
    set banks {}
    set macros [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        dict set macros $name 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins $name/[[$iterm getMTerm] getName]]
                if {[get_property $pin is_register_clock]} {
                    lappend banks $pin
                }
            }
        }
    }
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $macros [get_full_name $cell]]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend registers $pin
        }
    }
    list $registers $banks
}

# min, max and mean latency per clock and corner, at registers and banks
proc clock_latency_summary {} {
    set lines [list [format "  %-8s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min max mean spread]]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        lassign [clock_sinks $name] registers banks
        foreach corner $::STAGE_CORNERS {
            set register_mean ""
            foreach kind {registers banks} pins [list $registers $banks] {
                set values {}
                foreach pin $pins {
                    set latency [clock_pin_latency $pin $name $corner]
                    if {$latency ne ""} {
                        lappend values $latency
                    }
                }
                if {![llength $values]} {
                    continue
                }
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                lappend lines [format "  %-8s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
                    $name $corner $kind [llength $values] $low $high $mean [expr {$high - $low}]]
                if {$kind eq "registers"} {
                    set register_mean $mean
                } elseif {$register_mean ne ""} {
                    lappend lines [format "  %-8s %-6s banks lead the register mean by %.1f" \
                        $name $corner [expr {$register_mean - $mean}]]
                }
            }
        }
    }
    join $lines \n
}
