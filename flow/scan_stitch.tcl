source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
# a grade with spare cells stitches them in with the other flops
read_db $PNR_DIR/[expr {[info exists SPARE_CELLS] && $SPARE_CELLS ? "4_spare" : "4_place"}].odb
source [file join [file dirname [info script]] timing.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# scan flops and their clocks
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        lappend scan_flops $inst
    }
}
foreach clock [list $SCAN_CORE_CLOCK $SCAN_REGISTER_CLOCK] {
    foreach cell [all_registers -clock $clock -cells] {
        set clock_of([string map {\\ {}} [get_full_name $cell]]) $clock
    }
}
set domain($SCAN_CORE_CLOCK) {}
set domain($SCAN_REGISTER_CLOCK) {}
set unclocked {}
foreach inst $scan_flops {
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists clock_of($name)]} {
        lappend unclocked $name
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_net [[$inst findITerm CLK] getNet]
    lappend domain($clock_of($name)) [list $inst $x $y [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]]
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops on neither clock, such as [lindex $unclocked 0]"
}

# synchronizer first stages
# A chain never ends on one, because its output would then leave the block
# straight from a flop that may be metastable. A first stage is a flop whose
# D comes, through buffers and inverters alone, from an asynchronous input or
# from a flop on the other clock, or the first flop of an instance named as a
# synchronizer. They stay in the chains and move to the middle wherever a
# chain would end on one.
proc source_of {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[$driver findITerm SI] ne "NULL"} {
            return [list flop $driver]
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

proc sync_group {name} {
    set parts [split $name /.]
    set last -1
    for {set i 0} {$i < [llength $parts]} {incr i} {
        if {[regexp $::SCAN_SYNC_PATTERN [lindex $parts $i]]} {
            set last $i
        }
    }
    if {$last < 0} {
        return ""
    }
    join [lrange $parts 0 $last] .
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set first_stage [dict create]
foreach inst $scan_flops {
    set name [plain_name $inst]
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in $SCAN_ASYNC_PORTS} {
        dict set first_stage [$inst getName] "input $source"
    } elseif {$kind eq "flop" && $clock_of([plain_name $source]) ne $clock_of($name)} {
        dict set first_stage [$inst getName] "from $clock_of([plain_name $source])"
    } elseif {[sync_group $name] ne "" && ($kind ne "flop" || [sync_group [plain_name $source]] ne [sync_group $name])} {
        dict set first_stage [$inst getName] "named [sync_group $name]"
    }
}

# nearest-neighbour order from the flop nearest a start point
# A link between flops of two clock gates crosses the non-common parts of
# their trees, and at the fast corner with the derates nearly every such
# link needed a delay cell for hold. The walk therefore stays with the
# current flop's clock net while a flop on it lies within a detour of the
# nearest flop of any other.
proc stitch_order {flops start_x start_y} {
    set detour [expr {round($::SCAN_DOMAIN_DETOUR * [$::block getDbUnitsPerMicron])}]
    set order {}
    set x $start_x
    set y $start_y
    set clock_net ""
    while {[llength $flops]} {
        set best -1
        set best_distance inf
        set same -1
        set same_distance inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            if {[lindex $flop 3] eq $clock_net && $distance < $same_distance} {
                set same $index
                set same_distance $distance
            }
            incr index
        }
        if {$same >= 0 && $same_distance <= $best_distance + $detour} {
            set best $same
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        lassign $flop inst x y clock_net
    }
    return $order
}

proc move_sync_ends {order} {
    set guard [llength $order]
    while {$guard > 0 && [dict exists $::first_stage [[lindex $order end 0] getName]]} {
        set flop [lindex $order end]
        set order [linsert [lrange $order 0 end-1] [expr {[llength $order] / 2}] $flop]
        incr guard -1
    }
    if {$guard == 0} {
        error "a chain holds only synchronizer first stages"
    }
    return $order
}

# core-clock chains of equal length in strips along x, each walked from the
# north-east corner that faces the scan ports
set core_flops [lsort -integer -index 1 $domain($SCAN_CORE_CLOCK)]
set count [llength $core_flops]
set chains {}
set start 0
for {set i 0} {$i < $SCAN_CORE_CHAINS} {incr i} {
    set end [expr {($i + 1) * $count / $SCAN_CORE_CHAINS}]
    set strip [lrange $core_flops $start [expr {$end - 1}]]
    set strip_x [lindex $strip end 1]
    lappend chains [list $SCAN_CORE_CLOCK [move_sync_ends [stitch_order $strip $strip_x [$core yMax]]]]
    set start $end
}
set register_flops $domain($SCAN_REGISTER_CLOCK)
if {[llength $register_flops]} {
    lappend chains [list $SCAN_REGISTER_CLOCK [move_sync_ends [stitch_order $register_flops [$core xMax] [$core yMax]]]]
}

# ports of a chain
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# an output port loses whatever drove it before stitching, ties included
proc free_output {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
                odb::dbInst_destroy $inst
            }
        } else {
            error "port $name also drives [[$iterm getInst] getName]"
        }
    }
    if {[llength [$net getBTerms]] > 1} {
        error "port $name shares its net with another port"
    }
    return $net
}

set buffer_master [$db findMaster $SCAN_OUT_BUFFER]
set chain_file [open $PNR_DIR/scan_chains.txt w]
set lines [list "scan chains of $DESIGN_NAME (chain, clock, flops, estimated wire, links between clock nets, first, last)"]
set all_crossings 0
set index 0
set lengths {}
foreach chain $chains {
    lassign $chain clock order
    set in_net [port_net "$SCAN_IN\[$index\]"]
    set out_net [free_output "$SCAN_OUT\[$index\]"]
    set previous $in_net
    set wire 0
    set last_x ""
    set crossings 0
    set last_net ""
    foreach flop $order {
        lassign $flop inst x y clock_net
        if {$last_x ne "" && $clock_net ne $last_net} {
            incr crossings
        }
        set last_net $clock_net
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$last_x ne ""} {
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
    }
    set last [lindex $order end 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts $chain_file "chain $index $clock $SCAN_IN\[$index\] $SCAN_OUT\[$index\] [llength $order]"
    foreach flop $order {
        puts $chain_file "  [[lindex $flop 0] getName]"
    }
    lappend lines [format "  %2d  %-8s %6d  %8.1f um  %4d  %s  %s" $index $clock [llength $order] \
        [expr {double($wire) / [$block getDbUnitsPerMicron]}] $crossings [[lindex $order 0 0] getName] [$last getName]]
    incr all_crossings $crossings
    if {$clock eq $SCAN_CORE_CLOCK} {
        lappend lengths [llength $order]
    }
    incr index
}
close $chain_file
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
lappend lines [format "  %s chains %d to %d flops, %.2f %% apart" $SCAN_CORE_CLOCK $shortest $longest $spread]
lappend lines "  links between flops on two clock nets: $all_crossings"
lappend lines "  synchronizer first stages, kept off the chain ends:"
dict for {name reason} $first_stage {
    lappend lines "    $name ($reason)"
}
if {$spread > $SCAN_BALANCE_PCT} {
    error "core-clock chains are $spread % apart"
}

write_db $PNR_DIR/5_scan_stitch.odb
write_verilog $PNR_DIR/5_scan_stitch.v

set report [open $REPORTS_DIR/5_scan_chains.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
stage_report 5_scan_stitch
