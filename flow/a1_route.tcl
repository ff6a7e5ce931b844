source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
read_db $PNR_DIR/a1_patch.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layers adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set nets_file [open $PNR_DIR/a1_nets.txt]
set names [split [string trim [read $nets_file]] \n]
close $nets_file

set changed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "a1: net $name of the patch is not in the database"
    }
    lappend changed $net
}

# The touched nets are routed again and nothing else is placed: no fill is
# removed or added, so the base layers stay A0's.
# The router takes a net up again when a pin is put back on it, which the
# hold on spare cells and tie nets bars, so the hold is lifted meanwhile.
set held {}
foreach net $changed {
    foreach object [concat [list $net] [lmap iterm [$net getITerms] {$iterm getInst}]] {
        if {[$object isDoNotTouch] && $object ni $held} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
}
set markers [reroute_nets $changed $REPORTS_DIR/a1_route_drc.rpt]
foreach object $held {
    $object setDoNotTouch 1
}
check_placement -verbose -report_file_name $REPORTS_DIR/a1_route_faults.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set antennas [check_antennas -report_file $REPORTS_DIR/a1_route_antennas.rpt]

# the final stage reads the routed database under the hold stage's name
write_db $PNR_DIR/13_eco_hold.odb

define_process_corner -ext_model_index 0 $platform(rcx_rules)
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $PNR_DIR/a1_route.spef
read_spef $PNR_DIR/a1_route.spef
# wire of each touched net against A0's, for the record of the change
set start [dict create]
set start_file [open $PNR_DIR/a1_wire_start.txt]
foreach line [split [string trim [read $start_file]] \n] {
    dict set start [lindex $line 0] [lindex $line 1]
}
close $start_file
set start_label [expr {[info exists ::env(ROUTE_START)] ? $::env(ROUTE_START) : "A0"}]
set end_label [expr {[info exists ::env(ROUTE_END)] ? $::env(ROUTE_END) : "A1"}]
set lengths [list [format "  %-32s %10s %10s %5s" net "$start_label um" "$end_label um" pins]]
foreach net $changed {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
    lappend lengths [format "  %-32s %10.2f %10.2f %5d" [$net getName] [dict get $start [$net getName]] $length [llength [$net getITerms]]]
}
route_report a1_route "nets of the patch routed [llength $changed]\n[join $lengths \n]\nrouter markers $markers\nantenna violations $antennas" 1
