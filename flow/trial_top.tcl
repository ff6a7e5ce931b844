source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] trial_settings.tcl]
source $PLATFORM_TCL

# the router's own commands, by the make include
if {![info exists ::env(PNR_HOOKS)]} {
    error "PNR_HOOKS names no file of the router's own commands"
}
source $::env(PNR_HOOKS)
if {![info exists ::env(TRIAL_HOOKS)]} {
    error "TRIAL_HOOKS names no file of the router's own commands for the trial"
}
source $::env(TRIAL_HOOKS)
set_thread_count $::env(VIEWS_THREADS)
set started [clock milliseconds]
set out_dir $::env(TRIAL_OUT)
file mkdir $out_dir
set step_times {}

proc step_done {name} {
    global started step_times
    lappend step_times $name [expr {([clock milliseconds] - $started) / 1000.0}]
}

# libraries and the parent netlist
read_lef $platform(tech_lef)
foreach lef $platform(stack_cell_lefs) {
    read_lef $lef
}
read_lef $::env(TRIAL_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design $TRIAL_TOP

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

set inst [$block findInst $TRIAL_INSTANCE]
if {$inst eq "NULL"} {
    error "no instance $TRIAL_INSTANCE in $::env(TRIAL_NETLIST)"
}
set master [$inst getMaster]
set block_width [$master getWidth]
set block_height [$master getHeight]

# die and core on the row and site grid
set site [[$db findMaster $TAP_CELL_NAME] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin_x [dbu $TRIAL_MARGIN_X]
set margin_y [dbu $TRIAL_MARGIN_Y]
set core_margin [dbu $TRIAL_CORE_MARGIN]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
foreach {value step what} [list $margin_x $site_width "x margin" $die_width $site_width "die width" \
        $margin_y $row_height "y margin" $die_height $row_height "die height" \
        $core_margin $site_width "core margin" $core_margin $row_height "core margin"] {
    if {$value % $step} {
        error "$what [um $value] um is not on the [um $step] um grid"
    }
}
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $core_margin] [um $core_margin] [um [expr {$die_width - $core_margin}]] [um [expr {$die_height - $core_margin}]]]
source $platform(make_tracks)

# the block, fixed at R0 with a halo that the rows keep clear of
place_macro -macro_name $TRIAL_INSTANCE -location [list [um $margin_x] [um $margin_y]] -orientation R0 -exact
# odb calls DEF FIXED firm
$inst setPlacementStatus FIRM
odb::dbBox_create $inst [dbu $TRIAL_HALO_X] [dbu $TRIAL_HALO_Y] [dbu $TRIAL_HALO_X] [dbu $TRIAL_HALO_Y]
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $TRIAL_HALO_X -halo_width_y $TRIAL_HALO_Y

# block pins as boxes on the die, each with its nearest edge
proc block_edge {box} {
    global block_width block_height
    set gaps [list [$box yMin] south [expr {$block_height - [$box yMax]}] north \
        [$box xMin] west [expr {$block_width - [$box xMax]}] east]
    lindex [lsort -integer -stride 2 -index 0 $gaps] 1
}

set block_pins {}
set edge_counts [dict create north 0 south 0 west 0 east 0]
set off_edge {}
set strap_boxes {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set shifted [list [$box getTechLayer] [expr {[$box xMin] + $margin_x}] [expr {[$box yMin] + $margin_y}] \
                [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
            if {$type in {POWER GROUND}} {
                lappend strap_boxes [concat [$mterm getName] $shifted]
                continue
            }
            if {![info exists pin_edge([$mterm getName])]} {
                set pin_edge([$mterm getName]) [block_edge $box]
                lappend block_pins [list [$mterm getName] {*}$shifted]
                dict incr edge_counts $pin_edge([$mterm getName])
                if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $block_width && [$box yMax] < $block_height} {
                    lappend off_edge [$mterm getName]
                }
            }
        }
    }
}
set unmatched {}
foreach bterm [$block getBTerms] {
    if {![info exists pin_edge([$bterm getName])]} {
        lappend unmatched [$bterm getName]
    }
}
if {[llength $unmatched]} {
    error "parent ports with no pin in the abstract: [lrange $unmatched 0 9]"
}

# one parent port a block pin, on the die edge facing the pin's edge, on its layer
set off_track 0
foreach entry $block_pins {
    lassign $entry name layer x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    if {[lsearch -exact -integer $tracks [expr {$vertical ? $cx : $cy}]] < 0} {
        incr off_track
    }
    switch $pin_edge($name) {
        south {set location [list [um $cx] 0]}
        north {set location [list [um $cx] [um $die_height]]}
        west {set location [list 0 [um $cy]]}
        east {set location [list [um $die_width] [um $cy]]}
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -force_to_die_boundary
}
step_done floorplan

# supplies: rails on M1 and M2, M7 straps that continue the block's own
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set tap [$db findMaster $TAP_CELL_NAME]
set rail_width ""
foreach mterm [$tap getMTerms] {
    if {[$mterm getSigType] eq "POWER"} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set rail_width [um [expr {[$box yMax] - [$box yMin]}]]
    }
}

# strap columns of the block's M7 pins: width, pitch and the first centre of each net
foreach net {VDD VSS} {
    set centres($net) {}
    set widths($net) {}
}
foreach strap $strap_boxes {
    lassign $strap net layer x0 y0 x1 y1
    if {[$layer getName] ne $PDN_PIN_LAYER} {
        error "block supply pin of $net on [$layer getName], not on $PDN_PIN_LAYER"
    }
    lappend centres($net) [expr {($x0 + $x1) / 2}]
    lappend widths($net) [expr {$x1 - $x0}]
}
set strap_figures {}
foreach net {VDD VSS} {
    set centres($net) [lsort -integer -unique $centres($net)]
    set widths($net) [lsort -integer -unique $widths($net)]
    set steps [lsort -integer -unique [lmap a [lrange $centres($net) 0 end-1] b [lrange $centres($net) 1 end] {expr {$b - $a}}]]
    if {[llength $widths($net)] != 1 || [llength $steps] != 1} {
        error "block $net straps are not one width at one pitch: widths $widths($net), steps $steps"
    }
    dict set strap_figures $net [list count [llength $centres($net)] width [um $widths($net)] pitch [um $steps] \
        first [um [expr {[lindex $centres($net) 0] - $margin_x}]] last [um [expr {[lindex $centres($net) end] - $margin_x}]]]
}
set strap_width [lindex $widths(VDD) 0]
set strap_pitch [expr {[lindex $centres(VDD) 1] - [lindex $centres(VDD) 0]}]
set strap_gap [expr {[lindex $centres(VSS) 0] - [lindex $centres(VDD) 0] - $strap_width}]
set strap_offset [expr {([lindex $centres(VDD) 0] - $core_margin) % $strap_pitch}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $PDN_PIN_LAYER -width [um $strap_width] -spacing [um $strap_gap] \
    -pitch [um $strap_pitch] -offset [um $strap_offset]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $PDN_PIN_LAYER] -min_width_layers {M3 M4 M5 M6}
pdngen -skip_trim

# The grid stops short of the block. Each parent strap therefore continues
# across it on its column, over the margin between the outline and the
# block's strap, as supply wiring. The router's markers on that wiring alone
# are counted apart from the signal ones.
proc strap_bridge {net layer x0 y0 x1 y1} {
    set below ""
    set above ""
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box xMin] != $x0 || [$box xMax] != $x1} {
                continue
            }
            if {[$box yMax] <= $y0 && ($below eq "" || [$box yMax] > [lindex $below 1])} {
                set below [list $swire [$box yMax]]
            }
            if {[$box yMin] >= $y1 && ($above eq "" || [$box yMin] < [lindex $above 1])} {
                set above [list $swire [$box yMin]]
            }
        }
    }
    if {$below ne "" && $above ne ""} {
        odb::dbSBox_create [lindex $below 0] $layer $x0 [lindex $below 1] $x1 [lindex $above 1] STRIPE
    }
}
foreach strap $strap_boxes {
    strap_bridge {*}$strap
}

# each block strap met by a parent strap of its net on the same column
proc strap_met {net layer x0 y0 x1 y1} {
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            if {[$box xMin] == $x0 && [$box xMax] == $x1 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                return 1
            }
        }
    }
    return 0
}
set straps_met 0
foreach strap $strap_boxes {
    incr straps_met [strap_met {*}$strap]
}
step_done grid

# placement of the buffers around the fixed block
global_placement -density $TRIAL_PLACE_DENSITY
detailed_placement
set placement_faults [catch {check_placement -verbose -report_file_name $out_dir/placement_faults.rpt} message]
if {$placement_faults} {
    puts "check_placement: $message"
}
step_done placement

# pin access band
# A wire that ends outside the block within its layer's end-of-line
# keep-out of the outline reaches the obstructions that flank each pin.
# No via is dropped in a band around the block, so every pin is reached by
# a wire of its own layer that crosses the whole band.
set band [dbu $TRIAL_PIN_ACCESS_BAND]
set block_x0 $margin_x
set block_y0 $margin_y
set block_x1 [expr {$margin_x + $block_width}]
set block_y1 [expr {$margin_y + $block_height}]
set cut_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "CUT" && [regexp {^V[1-9]$} [$layer getName]]} {
        lappend cut_layers $layer
    }
}
foreach layer $cut_layers {
    odb::dbObstruction_create $block $layer [expr {$block_x0 - $band}] $block_y0 $block_x0 $block_y1
    odb::dbObstruction_create $block $layer $block_x1 $block_y0 [expr {$block_x1 + $band}] $block_y1
    odb::dbObstruction_create $block $layer [expr {$block_x0 - $band}] [expr {$block_y0 - $band}] [expr {$block_x1 + $band}] $block_y0
    odb::dbObstruction_create $block $layer [expr {$block_x0 - $band}] $block_y1 [expr {$block_x1 + $band}] [expr {$block_y1 + $band}]
}

# global route on M2 to M7
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layers adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}
with_output_to_variable routed {
    global_route -allow_congestion -congestion_iterations $GRT_CONGESTION_ITERATIONS \
        -congestion_report_file $out_dir/congestion.rpt
}
puts $routed
set overflow [route_overflow $routed]
step_done global_route

detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $DRT_END_ITERATION -verbose 1

# markers on signal wires, and those of the supply wiring alone
set report [open $out_dir/drc.rpt]
set markers 0
set supply_markers 0
foreach sources [regexp -all -inline -line {^\s*srcs:.*$} [read $report]] {
    set signal 0
    foreach net [regexp -all -inline {net:\S+} $sources] {
        if {[string range $net 4 end] ni {VDD VSS}} {
            set signal 1
        }
    }
    incr [expr {$signal ? "markers" : "supply_markers"}]
}
close $report
step_done detailed_route

# each block pin joined by routed wire of its net on the pin's own layer
proc touches {shape layer x0 y0 x1 y1} {
    if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
        return 0
    }
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
    }
    expr {[$shape getTechLayer] eq $layer}
}

set shape [odb::dbShape]
set unconnected {}
foreach entry $block_pins {
    lassign $entry name layer x0 y0 x1 y1
    set net [[$inst findITerm $name] getNet]
    set joined 0
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {!$joined && [$shapes next $shape]} {
            set joined [touches $shape $layer $x0 $y0 $x1 $y1]
        }
    }
    if {!$joined} {
        lappend unconnected $name
    }
}

set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set wiring [wiring_faults]
step_done checks

write_db $out_dir/trial_top.odb
write_def $out_dir/trial_top.def
define_process_corner -ext_model_index 0 $platform(rcx_rules)
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $out_dir/trial_top.spef
step_done written

# report
proc json_list {items} {
    return "\[[join [lmap item $items {format {"%s"} $item}] {, }]\]"
}
set straps {}
dict for {net figures} $strap_figures {
    lappend straps [format {"%s": {"count": %d, "width": %.3f, "pitch": %.3f, "first": %.3f, "last": %.3f}} $net \
        [dict get $figures count] [dict get $figures width] [dict get $figures pitch] [dict get $figures first] [dict get $figures last]]
}
set edges [join [lmap edge {north south west east} {format {"%s": %d} $edge [dict get $edge_counts $edge]}] {, }]
set times [join [lmap {name seconds} $step_times {format {"%s": %.1f} $name $seconds}] {, }]
set lines {}
lappend lines [format {"lef": "%s", "die": [%.3f, %.3f],} $::env(TRIAL_LEF) [um $die_width] [um $die_height]]
lappend lines [format {"block_pins": %d, "edges": {%s}, "off_track": %d, "off_edge": %s,} [llength $block_pins] $edges $off_track [json_list $off_edge]]
lappend lines [format {"signal_nets": %d, "routed_nets": %d, "pins_unconnected": %s,} $signal_nets $routed_nets [json_list $unconnected]]
lappend lines [format {"placement_faults": %d, "overflow": %d, "markers": %d, "supply_markers": %d, "wiring_faults": %d,} $placement_faults $overflow $markers $supply_markers $wiring]
lappend lines [format {"straps": {%s}, "straps_met": %d, "strap_pins": %d,} [join $straps {, }] $straps_met [llength $strap_boxes]]
lappend lines [format {"seconds": {%s}, "wall": %.1f} $times [expr {([clock milliseconds] - $started) / 1000.0}]]
set report [open $out_dir/route.json w]
puts $report "{[join $lines \n]}"
close $report
puts "{[join $lines \n]}"
