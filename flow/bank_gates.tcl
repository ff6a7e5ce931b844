# bank clock gates, where a revision gates each bank clock pin on its own

proc bank_gate_name {object} {
    string map {\\ {}} [$object getName]
}

# every bank clock pin with the clock gate that drives it, as {bank gate pin}
proc bank_gate_list {} {
    set block [ord::get_db_block]
    set found {}
    foreach bank [$block getInsts] {
        if {![[$bank getMaster] isBlock]} {
            continue
        }
        foreach pin [$bank getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            set gate ""
            foreach other [[$pin getNet] getITerms] {
                if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "GCLK"} {
                    set gate [$other getInst]
                }
            }
            if {$gate ne ""} {
                lappend found [list $bank $gate $pin]
            }
        }
    }
    if {[llength $found] != 2 * $::SLICE_COUNT} {
        error "expected a clock gate on both clock pins of $::SLICE_COUNT banks, found [llength $found] gated pins"
    }
    return $found
}

# gates beside their pins
# Each gate goes into the row of the pin that it drives, just west of the
# bank's halo, where release 1.1's bank buffer sits. A tap or another gate
# already there moves it one gate width further west.
proc place_bank_gates {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set halo_x [expr {round($::MACRO_HALO_X * $units)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            lappend taken [$inst getBBox]
        }
    }
    set lines {}
    foreach entry [bank_gate_list] {
        lassign $entry bank gate pin
        set master [$gate getMaster]
        set width [$master getWidth]
        set site_width [[$master getSite] getWidth]
        set row_height [[$master getSite] getHeight]
        set pin_box [$pin getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set row [expr {($pin_y - [$core yMin]) / $row_height}]
        set y [expr {[$core yMin] + $row * $row_height}]
        set right [expr {[[$bank getBBox] xMin] - $halo_x}]
        set x [expr {[$core xMin] + ($right - $width - [$core xMin]) / $site_width * $site_width}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach box $taken {
                if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $row_height > [$box yMin]} {
                    set x [expr {[$core xMin] + ([$box xMin] - $width - [$core xMin]) / $site_width * $site_width}]
                    set moved 1
                }
            }
        }
        set orient ""
        foreach site_row [$block getRows] {
            set origin [$site_row getOrigin]
            set box [$site_row getBBox]
            if {[lindex $origin 1] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
                set orient [$site_row getOrient]
            }
        }
        if {$orient eq ""} {
            error "no row takes [bank_gate_name $gate] at [expr {double($x) / $units}] [expr {double($y) / $units}] um"
        }
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        $gate setDoNotTouch 1
        lappend taken [$gate getBBox]
        lappend lines [format "  %-44s %-6s %-50s x %8.3f y %7.3f" [bank_gate_name $bank] [[$pin getMTerm] getName] \
            [bank_gate_name $gate] [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    return $lines
}

# Placement times with ideal clocks, which would read each gate enable
# about 100 ps too well. The tree clocks a bank pin CTS_BANK_EARLY before
# the registers and its gate one gate delay before that, so those latencies
# stand on the pins until the tree is built.
proc bank_gate_latency {} {
    set early [expr {-$::CTS_BANK_EARLY}]
    set gate_early [expr {-$::CTS_BANK_EARLY - $::BANK_GATE_DELAY}]
    foreach entry [bank_gate_list] {
        lassign $entry bank gate pin
        set_clock_latency $early [get_pins [bank_gate_name $bank]/[[$pin getMTerm] getName]]
        set_clock_latency $gate_early [get_pins [bank_gate_name $gate]/CLK]
    }
}

# The latencies would override the built tree's arrivals, so the tree stage
# takes them off before it times anything.
proc bank_gate_latency_clear {} {
    foreach entry [bank_gate_list] {
        lassign $entry bank gate pin
        unset_clock_latency [get_pins [bank_gate_name $bank]/[[$pin getMTerm] getName]]
        unset_clock_latency [get_pins [bank_gate_name $gate]/CLK]
    }
}

# rise arrival of a pin at one corner, midway between early and late
proc bank_gate_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# target and arrival of every gate and bank pin at each corner
# The target is the mean arrival of the registers that drive the bank less
# CTS_BANK_EARLY, and the lead is that mean less the bank pin's arrival.
proc bank_gate_table {drivers_of} {
    set lines [list [format "  %-6s %-44s %-6s %8s %8s %8s %8s %8s" corner bank pin drivers target gate bank lead]]
    foreach corner $::STAGE_CORNERS {
        foreach entry [bank_gate_list] {
            lassign $entry bank gate pin
            set drivers [dict get $drivers_of [$bank getName]]
            set sum 0.0
            set count 0
            foreach driver $drivers {
                set arrival [bank_gate_arrival $driver $corner]
                if {$arrival ne ""} {
                    set sum [expr {$sum + $arrival}]
                    incr count
                }
            }
            set mean [expr {$count ? $sum / $count : 0.0}]
            set gate_arrival [bank_gate_arrival [get_pins [bank_gate_name $gate]/CLK] $corner]
            set pin_arrival [bank_gate_arrival [get_pins [bank_gate_name $bank]/[[$pin getMTerm] getName]] $corner]
            if {$gate_arrival eq "" || $pin_arrival eq "" || !$count} {
                error "no clock arrival at [bank_gate_name $gate] or its bank pin at $corner"
            }
            lappend lines [format "  %-6s %-44s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $corner [bank_gate_name $bank] \
                [[$pin getMTerm] getName] $count [expr {$mean - $::CTS_BANK_EARLY}] $gate_arrival $pin_arrival \
                [expr {$mean - $pin_arrival}]]
        }
    }
    join $lines \n
}
