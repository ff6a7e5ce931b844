source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_report.tcl]
read_db $PNR_DIR/eco_patch.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layers adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set nets_file [open $PNR_DIR/eco_nets.txt]
set names [split [string trim [read $nets_file]] \n]
close $nets_file

# The incremental global route takes the nets that change after it starts,
# so each net of the patch loses its wires and has a pin taken off and put
# back once it has started.
global_route -start_incremental
set changed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of the patch is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    lappend changed $net
}
with_output_to_variable rerouted {global_route -end_incremental}
puts $rerouted
detailed_route -output_drc $REPORTS_DIR/eco_route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $DRT_END_ITERATION -verbose 1

# fill closes the rows again
filler_placement $FILL_CELLS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name $REPORTS_DIR/eco_route_faults.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set antennas [check_antennas -report_file $REPORTS_DIR/eco_route_antennas.rpt]
set report [open $REPORTS_DIR/eco_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report

# the repair stages of the release read the routed and filled database
# under the fill stage's name
write_db $PNR_DIR/11_fill.odb

define_process_corner -ext_model_index 0 $platform(rcx_rules)
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $PNR_DIR/eco_route.spef
read_spef $PNR_DIR/eco_route.spef
route_report eco_route "nets of the patch routed [llength $changed]\nrouter markers $markers\nantenna violations $antennas" 1
