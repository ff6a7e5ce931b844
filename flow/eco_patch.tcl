source [file join [file dirname [info script]] load.tcl]
set ECO_START $::env(ECO_START)
set ECO_PATCH $::env(ECO_PATCH)
set ECO_CHAINS $::env(ECO_CHAINS)
read_db $ECO_START

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_register {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# start state: every cell's place, and the cells that already drive nothing
set start_cells [dict create]
set idle_at_start [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getId] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set outputs [output_nets $inst]
    set loaded 0
    foreach net $outputs {
        if {[has_loads $net]} {
            set loaded 1
        }
    }
    if {!$loaded} {
        dict set idle_at_start [$inst getId] 1
    }
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [llength [$net getITerms]]
    }
}

# new cones, new registers and the changed endpoints
set eco_register_clocks [dict create]
source $ECO_PATCH

# dead gates of the old cones
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        if {[dict exists $idle_at_start [$inst getId]]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [is_register $inst] || [string match ICG* [$master getName]]} {
            continue
        }
        set outputs [output_nets $inst]
        set loaded 0
        foreach net $outputs {
            if {[has_loads $net]} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        lappend removed [list [plain_name $inst] [$master getName]]
        foreach net $outputs {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        set sweep 1
    }
}

# the clock net that reaches a pin: a port, or a clock gate
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return gated
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# a cell's place: the mean of the placed pins on its nets
proc pin_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$cell getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

set new_cells [concat $eco_new_cells $eco_new_registers]
foreach inst $new_cells {
    $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set centre [pin_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [plain_name $inst] has no placed neighbour"
    }
}

# a synchronizer's first stage goes beside its second, so that the pair
# keeps its settling time
proc data_loads {net depth} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set cell [$load getInst]
        if {[[$load getMTerm] getName] eq "D"} {
            lappend found $cell
        } elseif {$depth > 0 && [string match {INV*} [[$cell getMaster] getName]]} {
            lappend found {*}[data_loads [[$cell findITerm Y] getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

foreach inst $eco_new_registers {
    if {![regexp $SCAN_SYNC_PATTERN [plain_name $inst]]} {
        continue
    }
    foreach other [data_loads [[$inst findITerm QN] getNet] 2] {
        if {$other ne $inst && $other in $eco_new_registers} {
            $inst setLocation {*}[$other getLocation]
        }
    }
}

# New registers take the clock net, scan enable and chain place of the
# nearest start register on the same clock root, and join its chain just
# ahead of it, so no chain ends on a new synchronizer stage.
set start_registers {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getId]] && [is_register $inst]} {
        lappend start_registers $inst
    }
}
set chains_in [open $ECO_CHAINS]
set chain_lines [split [string trimright [read $chains_in]] \n]
close $chains_in
set joined {}
foreach inst $eco_new_registers {
    set root [dict get $eco_register_clocks [$inst getId]]
    lassign [$inst getLocation] x y
    set best "NULL"
    set best_distance inf
    foreach other $start_registers {
        set clock_net [[$other findITerm CLK] getNet]
        if {[clock_root $clock_net] ne $root} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no start register on $root for [plain_name $inst]"
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set next_si [$best findITerm SI]
    set chain_net [$next_si getNet]
    $next_si disconnect
    [$inst findITerm SI] connect $chain_net
    $next_si connect [[$inst findITerm QN] getNet]
    set index [lsearch -exact $chain_lines "  [$best getName]"]
    if {$index < 0} {
        error "eco: [plain_name $best] is on no chain"
    }
    set chain_lines [linsert $chain_lines $index "  [$inst getName]"]
    lappend joined [list [plain_name $inst] $root [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]]]
}

# chain lengths after the new registers
set chain_file [open $PNR_DIR/scan_chains.txt w]
set lengths [dict create]
set chain ""
foreach line $chain_lines {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        continue
    }
    dict incr lengths $chain
}
foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock scan_in scan_out length]} {
        set line "chain $chain $clock $scan_in $scan_out [dict get $lengths $chain]"
    }
    puts $chain_file $line
}
close $chain_file

# new cells into free sites, every start cell held where it is
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getId]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $DPL_MAX_DISPLACEMENT
set moved {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $start_cells $id]} {
        continue
    }
    lassign [dict get $start_cells $id] location orient status
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved [plain_name $inst]
    }
}
if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved, such as [lindex $moved 0]"
}
check_placement -verbose -report_file_name $REPORTS_DIR/eco_patch_faults.rpt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# chain report as the stitch stage writes it, the wire along each chain estimated
set chain_report [open $REPORTS_DIR/5_scan_chains.rpt w]
puts $chain_report "scan chains of $DESIGN_NAME after the ECO (chain, clock, flops, estimated wire)"
set chain ""
set wire 0
set last {}
set count 0
foreach line [concat $chain_lines {{chain end}}] {
    if {[regexp {^chain (\S+) ?(\S*)} $line -> next clock_name]} {
        if {$chain ne ""} {
            puts $chain_report [format "  %2d  %-8s %6d  %8.1f um" $chain $chain_clock $count [expr {double($wire) / $dbu}]]
        }
        set chain $next
        set chain_clock $clock_name
        set wire 0
        set last {}
        set count 0
        continue
    }
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
        error "eco: chain flop [string trim $line] is not in the database"
    }
    set location [$inst getLocation]
    if {[llength $last]} {
        set wire [expr {$wire + abs([lindex $location 0] - [lindex $last 0]) + abs([lindex $location 1] - [lindex $last 1])}]
    }
    set last $location
    incr count
}
close $chain_report

# nets that the router must take up again: new ones and those whose pins changed
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]]} {
        lappend changed_nets $name
    }
}
set nets_file [open $PNR_DIR/eco_nets.txt w]
puts $nets_file [join $changed_nets \n]
close $nets_file

write_db $PNR_DIR/eco_patch.odb
write_verilog -remove_cells $FILL_CELLS $PNR_DIR/eco_patch.v

set report [open $REPORTS_DIR/eco_patch.rpt w]
puts $report "functional ECO of $DESIGN_NAME on [file tail $ECO_START]"
puts $report "endpoints taken onto new cones: [llength $eco_endpoints]"
foreach endpoint $eco_endpoints {
    lassign $endpoint inst pin
    puts $report "  [plain_name $inst]/$pin"
}
puts $report "cells added: [llength $new_cells] ([llength $eco_new_registers] registers)"
puts $report "nets to route: [llength $changed_nets]"
puts $report "cells removed: [llength $removed]"
foreach cell $removed {
    puts $report "  [join $cell { }]"
}
puts $report "new registers on the chains (register, clock, placed ahead of, distance um):"
foreach entry $joined {
    puts $report "  [join $entry { }]"
}
close $report

set new_file [open $PNR_DIR/eco_new.txt w]
foreach inst $new_cells {
    puts $new_file [$inst getName]
}
close $new_file

set removed_file [open $PNR_DIR/eco_removed.txt w]
foreach cell $removed {
    puts $removed_file [lindex $cell 0]
}
close $removed_file
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, [llength $eco_endpoints] endpoints rewired"
