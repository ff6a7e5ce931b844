source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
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

set changed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of the patch is not in the database"
    }
    lappend changed $net
}
set markers [reroute_nets $changed $REPORTS_DIR/eco_route_drc.rpt]
refill eco_route
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set antennas [check_antennas -report_file $REPORTS_DIR/eco_route_antennas.rpt]

# the repair stages read the routed and filled database under the fill
# stage's name, as the release's do
write_db $PNR_DIR/11_fill.odb

define_process_corner -ext_model_index 0 $platform(rcx_rules)
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $PNR_DIR/eco_route.spef
read_spef $PNR_DIR/eco_route.spef
route_report eco_route "nets of the patch routed [llength $changed]\nrouter markers $markers\nantenna violations $antennas" 1
