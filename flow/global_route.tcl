source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] hold.tcl]
read_db $PNR_DIR/8_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

# Clock nets above the leaves, the trunk among them, keep to the upper
# pair of layers, where the straps leave room and the wire is least resistive.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layers adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}

with_output_to_variable routed {
    global_route -congestion_iterations $GRT_CONGESTION_ITERATIONS \
        -congestion_report_file $REPORTS_DIR/9_global_route_congestion.rpt
}
puts $routed
estimate_parasitics -global_routing
route_report 9_global_route_first [congestion_lines $routed]

# repair on global routes, then the routes of what moved
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $GRT_SETUP_MARGIN
set delay_cells [mend_hold $GRT_HOLD_MARGIN $GRT_HOLD_PIN_LIMIT $HOLD_DELAY_ROUNDS $HOLD_DELAY_TABLE]
detailed_placement -max_displacement $DPL_MAX_DISPLACEMENT
check_placement -verbose -report_file_name $REPORTS_DIR/9_global_route_faults.rpt
with_output_to_variable rerouted {
    global_route -end_incremental -congestion_report_file $REPORTS_DIR/9_global_route_congestion.rpt
}
puts $rerouted
estimate_parasitics -global_routing

# ASAP7 has no antenna rules, so this finds nothing there
repair_antennas
set antennas [check_antennas -report_file $REPORTS_DIR/9_global_route_antennas.rpt]

write_db $PNR_DIR/9_global_route.odb

set notes "[congestion_lines $rerouted]\nhold delay cells [expr {$delay_cells < 0 ? "by the whole repair" : $delay_cells}]\n"
append notes "antenna violations $antennas\n[clock_latency_summary]"
route_report 9_global_route $notes 1
