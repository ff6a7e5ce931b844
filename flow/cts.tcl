source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_db $PNR_DIR/7_detail_place.odb
source [file join [file dirname [info script]] timing.tcl]
set_wire_rc -clock -layer $CTS_WIRE_LAYER

set db [ord::get_db]
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set cells_before [llength [$block getInsts]]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# a buffer at each port
# A port that meets logic or a register, or shares its net with logic
# inside, gets a buffer of its own at the pin, so that sign-off finds one at
# every port that switches. A single buffer or inverter at a port already
# serves. Clock ports are left to the tree. The repairs would take such
# buffers out again, so they are held.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}

proc lib_cell {iterm} {
    lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0
}

proc is_register {inst} {
    set clock [$inst findITerm CLK]
    expr {$clock ne "NULL" && [get_property [get_pins [plain_name $inst]/CLK] is_register_clock]}
}

set port_master [$db findMaster $PORT_BUFFER]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    set served 0
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
        set cell [lib_cell [lindex $iterms 0]]
        set served [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    }
    if {$served} {
        continue
    }
    # The port keeps the net of its own name and the cells move to a new
    # net behind the buffer. A net named like a port but not on it is read
    # as that port by netlist writers, which then see it driven twice.
    set buffer [odb::dbInst_create $block $port_master port_buffer_$port_buffers]
    set inner_net [odb::dbNet_create $block port_buffer_${port_buffers}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$port_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [plain_name $buffer]]
    incr port_buffers
}

# banks off the clock until the tree stands
# The tree builder would put the banks on a macro tree of their own. They
# are hung on the register tree afterwards, at the level that clocks them
# early by CTS_BANK_EARLY.
set banks {}
set bank_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend banks $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {[get_property [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]] is_register_clock]} {
            dict lappend bank_clock_pins [$inst getName] $iterm
        }
    }
}
# Where each bank pin has a clock gate of its own, the gates keep their
# pins and leave the clock net instead, and are hung on the tree in the
# bank buffer's place.
set bank_gates_on [expr {[info exists BANK_CLOCK_GATES] && $BANK_CLOCK_GATES}]
set bank_clock_names {}
if {$bank_gates_on} {
    source [file join [file dirname [info script]] bank_gates.tcl]
    bank_gate_latency_clear
    set bank_gates [bank_gate_list]
    foreach entry $bank_gates {
        lassign $entry bank gate pin
        $gate setDoNotTouch 0
        [$gate findITerm CLK] disconnect
        lappend bank_clock_names [[$pin getMTerm] getName]
    }
} else {
    dict for {name pins} $bank_clock_pins {
        foreach iterm $pins {
            $iterm disconnect
        }
    }
}

# trunk along the strip
# A binary tree of CTS_TRUNK_LEVELS levels on the long axis of the core at
# mid-height gives every tap the same wire and load, so the taps are
# balanced by construction. A buffer that would land on a bank or its halo
# moves along the trunk to the nearer side of it.
set trunk_master [$db findMaster $CTS_TRUNK_BUFFER]
set trunk_width [$trunk_master getWidth]
set trunk_height [$trunk_master getHeight]
set site_width [[$trunk_master getSite] getWidth]
set row_height [[$trunk_master getSite] getHeight]
set halo_x [expr {round($MACRO_HALO_X * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($MACRO_HALO_Y * [$block getDbUnitsPerMicron])}]
set keep_out {}
foreach inst $banks {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

proc trunk_buffer {name x y input_net} {
    set x0 [expr {$x - $::trunk_width / 2}]
    foreach box $::keep_out {
        lassign $box left bottom right top
        if {$x0 + $::trunk_width > $left && $x0 < $right && $y + $::row_height > $bottom && $y < $top} {
            set x0 [expr {$x - $left < $right - $x ? $left - $::trunk_width : $right}]
        }
    }
    set x0 [expr {[$::core_box xMin] + ($x0 - [$::core_box xMin]) / $::site_width * $::site_width}]
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $net
    return $net
}

set clock_net [[$block findBTerm $CTS_TRUNK_CLOCK] getNet]
set sinks [$clock_net getITerms]
set trunk_cells {}
set trunk_nets [list $clock_net]
set rows_up [expr {[$core_box dy] / 2 / $row_height}]
set trunk_y [expr {[$core_box yMin] + $rows_up * $row_height}]
set level_nets [list [trunk_buffer clock_trunk_0_0 [expr {([$core_box xMin] + [$core_box xMax]) / 2}] $trunk_y $clock_net]]
for {set level 1} {$level <= $CTS_TRUNK_LEVELS} {incr level} {
    set count [expr {1 << $level}]
    set next {}
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {[$core_box xMin] + round(($i + 0.5) * [$core_box dx] / $count)}]
        lappend next [trunk_buffer clock_trunk_${level}_$i $x $trunk_y [lindex $level_nets [expr {$i / 2}]]]
    }
    set level_nets $next
}
set taps $level_nets

# each sink to the tap of its segment
# A clock gate counts where its registers are, since the placer may leave
# it a slice away from them.
set segment [expr {double([$core_box dx]) / [llength $taps]}]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set places [list $inst]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        set places [lmap load [[$gated getNet] getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
    }
    set x 0.0
    foreach place $places {
        set box [$place getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $places]}]
    }
    set index [expr {min([llength $taps] - 1, max(0, int(($x - [$core_box xMin]) / $segment)))}]
    $iterm disconnect
    $iterm connect [lindex $taps $index]
}

# trunk legal and held
detailed_placement -max_displacement $DPL_MAX_DISPLACEMENT
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [plain_name $inst]]
}
foreach net [lrange $trunk_nets 0 end-[llength $taps]] {
    set_dont_touch [get_nets [plain_name $net]]
}

# trunk rule
create_ndr -name clock_trunk -width $CTS_NDR_WIDTH -spacing $CTS_NDR_SPACING
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [plain_name $net]
}

# tree below the taps, gated branches balanced with the rest
estimate_parasitics -placement
clock_tree_synthesis -buf_list $CTS_BUFFERS -sink_clustering_size $CTS_SINK_CLUSTER_SIZE \
    -max_skew $CTS_MAX_SKEW -apply_ndr none
report_cts -out_file $REPORTS_DIR/8_cts_tree.rpt
set cells_tree [llength [$block getInsts]]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_wire_rc -clock -layer $CTS_WIRE_LAYER
estimate_parasitics -placement

# nets of the ungated tree, by driver, from the clock port down
proc ungated_tree {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [llength [$inst getITerms]] > 4} {
                continue
            }
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set output $other
                }
            }
            if {$output eq "" || [$inst findITerm A] eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend found [list $inst [$output getNet] [[$output getMTerm] getName]]
            lappend queue [$output getNet]
        }
    }
    return $found
}

# registers in the fan-in of a bank
proc bank_drivers {bank {clock_names {}}} {
    set drivers [dict create]
    set seen [dict create]
    set queue {}
    foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getName] in $clock_names} {
            continue
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend queue [list [$iterm getNet] 0]
        }
    }
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]] || $depth > 8} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                set pin [get_pins [plain_name $inst]/CLK]
                if {[get_property $pin is_register_clock]} {
                    dict set drivers [$inst getName] $pin
                    continue
                }
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    lappend queue [list [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    dict values $drivers
}

# the tree net near a point whose nearest load arrives closest to a time,
# as {net arrival}, over nets that can take one more load
proc nearest_tree_net {x y target delay skip} {
    set best {}
    set best_gap inf
    foreach entry $::tree {
        lassign $entry driver net output
        if {[$net isDoNotTouch] || $net in $skip} {
            continue
        }
        set nearest ""
        set nearest_distance inf
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest $iterm
                    set nearest_distance $distance
                }
            }
        }
        if {$nearest_distance > $::bank_radius} {
            continue
        }
        set arrival [get_property [get_pins [plain_name [$nearest getInst]]/[[$nearest getMTerm] getName]] arrival_max_rise]
        set gap [expr {abs($arrival + $delay - $target)}]
        if {$gap < $best_gap} {
            set best [list $net $arrival]
            set best_gap $gap
        }
    }
    return $best
}

# tree nets near a point that can take one more load, as {net arrival}
# with the arrival at each net's nearest load, closest to a time first
proc tree_nets_near {x y target delay} {
    set found {}
    foreach entry $::tree {
        lassign $entry driver net output
        if {[$net isDoNotTouch]} {
            continue
        }
        set nearest ""
        set nearest_distance inf
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest $iterm
                    set nearest_distance $distance
                }
            }
        }
        if {$nearest_distance > $::bank_radius} {
            continue
        }
        set arrival [get_property [get_pins [plain_name [$nearest getInst]]/[[$nearest getMTerm] getName]] arrival_max_rise]
        lappend found [list $net $arrival [expr {abs($arrival + $delay - $target)}]]
    }
    lmap entry [lsort -real -index 2 $found] {lrange $entry 0 1}
}

# register clock pins below a net, through buffers and clock gates
proc clock_pins_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set output [$other getNet]
                }
            }
            if {[$inst findITerm GCLK] ne "NULL" || ([$inst findITerm A] ne "NULL" && $output ne "" && [llength [$inst getITerms]] <= 4)} {
                lappend queue $output
            } elseif {[is_register $inst]} {
                lappend found [get_pins [plain_name $inst]/CLK]
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {[llength $pins] ? $sum / [llength $pins] : 0.0}
}

# taps balanced
# The trunk above the taps is fixed, so the tree builder cannot hold back a
# tap whose subtree is shallower than the others. Such a tap gets buffers of
# its own in front of its subtree until the mean latency of its registers
# comes within CTS_TAP_TOLERANCE of the latest tap's.
set delay_master [$db findMaster $CTS_TAP_DELAY_BUFFER]
set tap_lines {}
set tap_buffers 0
for {set round 0} {$round < $CTS_TAP_DELAY_ROUNDS} {incr round} {
    set means {}
    foreach tap $taps {
        lappend means [mean_arrival [clock_pins_below $tap]]
    }
    set latest [tcl::mathfunc::max {*}$means]
    set added 0
    foreach tap $taps mean $means {
        if {$latest - $mean <= $CTS_TAP_TOLERANCE} {
            continue
        }
        set driver [lindex [lmap iterm [$tap getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set buffer [odb::dbInst_create $block $delay_master clock_tap_delay_$tap_buffers]
        set delayed [odb::dbNet_create $block clock_tap_delay_${tap_buffers}_clk]
        $delayed setSigType CLOCK
        foreach iterm [$tap getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $delayed
            }
        }
        [$buffer findITerm A] connect $tap
        [$buffer findITerm Y] connect $delayed
        lassign [$driver getLocation] x y
        $buffer setLocation $x [expr {$y + $row_height}]
        $buffer setPlacementStatus PLACED
        incr tap_buffers
        incr added
        lappend tap_lines [format "  round %d  %-24s mean %6.1f, latest tap %6.1f" $round [plain_name $tap] $mean $latest]
    }
    if {!$added} {
        break
    }
    detailed_placement -max_displacement $DPL_MAX_DISPLACEMENT
    estimate_parasitics -placement
}

set tree [ungated_tree $clock_net]
set bank_radius [expr {round($CTS_BANK_RADIUS * [$block getDbUnitsPerMicron])}]

# banks onto the tree, early
# A bank's two clock pins load a leaf net far more than a register does, so
# each bank gets a buffer of its own beside its pins. The buffer goes onto
# the tree net near it whose arrival, with the buffer's own delay, comes
# closest to CTS_BANK_EARLY before the registers that drive the bank. Where
# the banks have clock gates, each gate takes the buffer's place for its
# own pin, and the gate's delay counts in the lead.
set bank_lines {}
set bank_buffers 0
set drivers_of [dict create]
if {$bank_gates_on} {
    foreach bank $banks {
        set drivers [bank_drivers $bank $bank_clock_names]
        if {![llength $drivers]} {
            error "no register drives [plain_name $bank]"
        }
        dict set drivers_of [$bank getName] $drivers
        set sum 0.0
        foreach pin $drivers {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        set target [expr {$sum / [llength $drivers] - $CTS_BANK_EARLY}]

        foreach entry $bank_gates {
            lassign $entry gate_bank gate pin
            if {[$gate_bank getName] ne [$bank getName]} {
                continue
            }
            set pin_box [$pin getBBox]
            set pin_x [$pin_box xMin]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set input [$gate findITerm CLK]
            set bank_pin [get_pins [plain_name $bank]/[[$pin getMTerm] getName]]

            # The wire from a tree net to the gate adds to the net's own
            # arrival, so the nets nearest the target are tried on the gate
            # in turn, and the one that clocks the bank pin closest to it is
            # kept.
            set candidates [lrange [tree_nets_near $pin_x $pin_y $target $BANK_GATE_DELAY] 0 [expr {$CTS_BANK_GATE_TRIALS - 1}]]
            if {![llength $candidates]} {
                error "no clock tree net within $CTS_BANK_RADIUS um of [plain_name $bank]"
            }
            set chosen ""
            set best_gap inf
            foreach candidate $candidates {
                set net [lindex $candidate 0]
                $input connect $net
                set arrival [get_property $bank_pin arrival_max_rise]
                if {abs($arrival - $target) < $best_gap} {
                    set chosen $net
                    set best_gap [expr {abs($arrival - $target)}]
                }
                $input disconnect
            }
            $input connect $chosen
            set bank_arrival [get_property $bank_pin arrival_max_rise]
            set delay [expr {$bank_arrival - [get_property [get_pins [plain_name $gate]/CLK] arrival_max_rise]}]
            set_dont_touch [get_cells [plain_name $gate]]
            lappend bank_lines [format "  %-44s %-6s %-40s drivers %5d  target %6.1f  bank %6.1f  gate delay %5.1f" \
                [plain_name $bank] [[$pin getMTerm] getName] [plain_name $chosen] [llength $drivers] $target $bank_arrival $delay]
        }
    }
} else {
    set bank_buffers [llength $banks]
    set bank_master [$db findMaster $CTS_BANK_BUFFER]
    set bank_lines {}
    set index 0
    foreach bank $banks {
        set drivers [bank_drivers $bank]
        if {![llength $drivers]} {
            error "no register drives [plain_name $bank]"
        }
        set sum 0.0
        foreach pin $drivers {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        set target [expr {$sum / [llength $drivers] - $CTS_BANK_EARLY}]

        set pins [dict get $bank_clock_pins [$bank getName]]
        set pin_box [[lindex $pins 0] getBBox]
        set pin_x [$pin_box xMin]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set buffer [odb::dbInst_create $block $bank_master bank_clock_$index]
        set bank_net [odb::dbNet_create $block bank_clock_${index}_clk]
        $bank_net setSigType CLOCK
        [$buffer findITerm Y] connect $bank_net
        foreach pin $pins {
            $pin connect $bank_net
        }
        set row [expr {($pin_y - [$core_box yMin]) / $row_height}]
        $buffer setLocation [expr {[$core_box xMin] + ($pin_x - $halo_x - [$bank_master getWidth] - [$core_box xMin]) / $site_width * $site_width}] \
            [expr {[$core_box yMin] + $row * $row_height}]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]

        # the buffer's delay is known only once it drives its bank
        set bank_pin [get_pins [plain_name $bank]/[[[lindex $pins 0] getMTerm] getName]]
        set delay 0.0
        set chosen ""
        for {set pass 0} {$pass < 4} {incr pass} {
            set choice [nearest_tree_net $pin_x $pin_y $target $delay [list $chosen]]
            if {$chosen ne "" && (![llength $choice] || abs([lindex $choice 1] + $delay - $target) >= abs($bank_arrival - $target))} {
                break
            }
            if {![llength $choice]} {
                error "no clock tree net within $CTS_BANK_RADIUS um of [plain_name $bank]"
            }
            if {$chosen ne ""} {
                $input disconnect
            }
            set chosen [lindex $choice 0]
            $input connect $chosen
            set bank_arrival [get_property $bank_pin arrival_max_rise]
            set delay [expr {$bank_arrival - [get_property [get_pins [plain_name $buffer]/A] arrival_max_rise]}]
        }
        set_dont_touch [get_cells [plain_name $buffer]]
        lappend bank_lines [format "  %-44s %-40s drivers %5d  target %6.1f  bank %6.1f" \
            [plain_name $bank] [plain_name $chosen] [llength $drivers] $target $bank_arrival]
        incr index
    }
}
estimate_parasitics -placement
set before_repair [clock_latency_summary]

# repair after the tree, setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
set cells_setup [llength [$block getInsts]]
# delay cells for hold repair alone
unset_dont_use $HOLD_DELAY_CELLS
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
set_dont_use $HOLD_DELAY_CELLS
set cells_hold [llength [$block getInsts]]
detailed_placement -max_displacement $DPL_MAX_DISPLACEMENT
check_placement -verbose -report_file_name $REPORTS_DIR/8_cts_faults.rpt
estimate_parasitics -placement

write_db $PNR_DIR/8_cts.odb
write_def $PNR_DIR/8_cts.def

set report [open $REPORTS_DIR/8_cts_clocks.rpt w]
puts $report "clock tree of $DESIGN_NAME"
puts $report [format "cells %d before the stage, %+d port buffers, %+d tree, tap and bank buffers, %+d setup repair, %+d hold repair" \
    $cells_before $port_buffers [expr {$cells_tree - $cells_before - $port_buffers + $tap_buffers + $bank_buffers}] \
    [expr {$cells_setup - $cells_tree - $tap_buffers - $bank_buffers}] [expr {$cells_hold - $cells_setup}]]
puts $report "trunk: [llength $trunk_cells] x $CTS_TRUNK_BUFFER, [llength $taps] taps at y [expr {double($trunk_y) / [$block getDbUnitsPerMicron]}] um"
puts $report "tap delay buffers $tap_buffers"
puts $report [join $tap_lines \n]
puts $report "banks"
puts $report [join $bank_lines \n]
puts $report "latency before repair"
puts $report $before_repair
puts $report "latency after repair"
puts $report [clock_latency_summary]
if {$bank_gates_on} {
    puts $report "bank clock gates after repair, target and arrival"
    puts $report [bank_gate_table $drivers_of]
}
close $report
stage_report 8_cts 1 10
