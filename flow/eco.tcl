# one corner a round, as the sign-off times them: setup, the electrical
# limits and hold at the slow corner, then hold at the fast one
if {![info exists ECO_CORNER]} {
    set ECO_CORNER slow
}
set STAGE_CORNERS [list $ECO_CORNER]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] hold.tcl]
set stage [dict get {slow 12_eco fast 13_eco_hold} $ECO_CORNER]
read_db $PNR_DIR/[dict get {slow 11_fill fast 12_eco} $ECO_CORNER].odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layers adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}
define_process_corner -ext_model_index 0 $platform(rcx_rules)

set block [ord::get_db_block]

proc extract {name} {
    extract_parasitics -ext_model_file $::platform(rcx_rules)
    write_spef $::PNR_DIR/$name.spef
    read_spef $::PNR_DIR/$name.spef
}

# every cell as it stands, to find what the repair touched
proc cell_state {inst} {
    list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getId] [cell_state $inst]
    }
    return $states
}

# the routed layout as extracted
extract ${stage}_before
route_report ${stage}_before "" 1

set setup_misses 0
set misses_hold 0
set electrical_misses 0
if {$ECO_CORNER eq "slow"} {
    set setup_misses [ends_under max $ECO_SETUP_MARGIN]
    with_output_to_variable electrical {report_check_types -violators -max_slew -max_capacitance -max_fanout}
    set electrical_misses [llength [lsearch -all -regexp [split $electrical \n] {VIOLATED}]]
}
set misses_hold [llength [hold_misses $ECO_HOLD_MARGIN]]
set misses [expr {$setup_misses + $misses_hold + $electrical_misses}]

set changed {}
set delay_cells 0
if {$misses} {
    remove_fillers
    set before [cell_states]
    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getId] [llength [$net getITerms]]
    }

    # repair on the extracted wires, legalized with the other cells held
    global_route -start_incremental
    if {$electrical_misses} {
        repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
    }
    if {$setup_misses} {
        repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
    }

    if {$misses_hold} {
        set delay_cells [mend_hold $ECO_HOLD_MARGIN $ECO_HOLD_PIN_LIMIT $HOLD_DELAY_ROUNDS $HOLD_DELAY_TABLE]
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"
                && [dict get $before [$inst getId]] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement $DPL_MAX_DISPLACEMENT
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name $REPORTS_DIR/${stage}_faults.rpt

    # nets of new, moved or resized cells, and nets whose pins changed, are routed anew
    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getId]] && [dict get $before [$inst getId]] eq [cell_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getId] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {![dict exists $nets_before [$net getId]] || [dict get $nets_before [$net getId]] != [llength [$net getITerms]]} {
            dict set touched [$net getId] $net
        }
    }
    set changed [dict values $touched]
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    with_output_to_variable rerouted {global_route -end_incremental}
    puts $rerouted
    detailed_route -output_drc $REPORTS_DIR/${stage}_drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -droute_end_iter $DRT_END_ITERATION -verbose 1

    filler_placement $FILL_CELLS
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose -report_file_name $REPORTS_DIR/${stage}_faults.rpt
}
set antennas [check_antennas -report_file $REPORTS_DIR/${stage}_antennas.rpt]
set markers 0
if {[file exists $REPORTS_DIR/${stage}_drc.rpt] && [llength $changed]} {
    set report [open $REPORTS_DIR/${stage}_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}

write_db $PNR_DIR/$stage.odb

extract $stage
set notes "ends under the margins before the round: setup $setup_misses, hold $misses_hold; limit misses $electrical_misses\n"
append notes "hold delay cells [expr {$delay_cells < 0 ? "by the whole repair" : $delay_cells}], nets routed anew [llength $changed]\n"
append notes "router markers $markers\nantenna violations $antennas\n[clock_latency_summary]"
route_report $stage $notes 1
