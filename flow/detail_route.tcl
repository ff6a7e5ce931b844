source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_report.tcl]
read_db $PNR_DIR/9_global_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS

detailed_route -output_drc $REPORTS_DIR/10_detail_route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $DRT_END_ITERATION -verbose 1
set antennas [check_antennas -report_file $REPORTS_DIR/10_detail_route_antennas.rpt]
set report [open $REPORTS_DIR/10_detail_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report

write_db $PNR_DIR/10_detail_route.odb
write_def $PNR_DIR/10_detail_route.def

# The extraction drops the router's patches, so it follows the writes.
define_process_corner -ext_model_index 0 $platform(rcx_rules)
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $PNR_DIR/10_detail_route.spef
read_spef $PNR_DIR/10_detail_route.spef
route_report 10_detail_route "router markers $markers\nantenna violations $antennas" 1
