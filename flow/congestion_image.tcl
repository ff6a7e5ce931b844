source [file join [file dirname [info script]] settings.tcl]
source $PLATFORM_TCL

read_lef $platform(tech_lef)
foreach lef $platform(stack_cell_lefs) {
    read_lef $lef
}
read_lef $platform(stack_macro_lef)
read_def $PNR_DIR/7_detail_place.def

# The flow's database is not readable here, so the placed DEF is routed
# globally again with the flow's layers and adjustments, for the map alone.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layers adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_thread_count $NUM_CORES
global_route -allow_congestion -congestion_iterations $GRT_CONGESTION_ITERATIONS \
    -congestion_report_file $PNR_DIR/reports/congestion_map.rpt

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing [file normalize $PNR_DIR/reports/congestion_map.csv]
# the viewer of a session without a screen has no size of its own, so the
# picture takes the die as its area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set box [$block getDieArea]
save_image -area [list 0 0 [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]] -width 2400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list {Heat Maps/Routing Congestion} true] \
    [file normalize $PNR_DIR/congestion.png]
