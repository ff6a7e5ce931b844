# setup, the electrical limits and hold at the slow corner, on the new cells alone
set STAGE_CORNERS slow
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
read_db $PNR_DIR/11_fill.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layers adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layers $adjustment
}
define_process_corner -ext_model_index 0 $platform(rcx_rules)

set block [ord::get_db_block]
set new_file [open $PNR_DIR/eco_new.txt]
set new_names [split [string trim [read $new_file]] \n]
close $new_file

# Every start cell keeps its size and place, so the repair sizes and buffers
# the new cones alone. The margin covers the sign-off's reading of setup,
# about 15 ps better than here.
set ECO_CONE_SETUP_MARGIN 20
set new_cells [dict create]
foreach name $new_names {
    dict set new_cells $name 1
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend held $inst
    }
}
set_dont_touch $held

# The resizer shifts neighbours aside when it places a buffer, so the start
# cells are locked through the repair and put back where they were.
set start_places [dict create]
foreach inst $held {
    dict set start_places [$inst getId] [list [$inst getLocation] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $PNR_DIR/eco_repair_before.spef
read_spef $PNR_DIR/eco_repair_before.spef
route_report eco_repair_before "" 1

proc cell_state {inst} {
    list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getId] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getId] [llength [$net getITerms]]
}

repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $ECO_CONE_SETUP_MARGIN
set delay_cells [mend_hold $ECO_HOLD_MARGIN $ECO_HOLD_PIN_LIMIT $HOLD_DELAY_ROUNDS $HOLD_DELAY_TABLE]
unset_dont_touch $held

set put_back 0
foreach inst $held {
    lassign [dict get $start_places [$inst getId]] location status
    if {[$inst getLocation] ne $location} {
        $inst setLocation {*}$location
        incr put_back
    }
}
puts "eco: start cells put back in place: $put_back"

# new and resized cells legalized, every other cell held
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getId]] && [dict get $before [$inst getId]] eq [cell_state $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $DPL_MAX_DISPLACEMENT
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $held {
    $inst setPlacementStatus [lindex [dict get $start_places [$inst getId]] 1]
}

# nets of new, moved or resized cells, and nets whose pins changed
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
    if {![$net isSpecial] && (![dict exists $pins_before [$net getId]]
            || [dict get $pins_before [$net getId]] != [llength [$net getITerms]])} {
        dict set touched [$net getId] $net
    }
}
set changed [dict values $touched]
set markers [reroute_nets $changed $REPORTS_DIR/12_eco_drc.rpt]
refill 12_eco
set antennas [check_antennas -report_file $REPORTS_DIR/12_eco_antennas.rpt]

write_db $PNR_DIR/12_eco.odb

extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $PNR_DIR/12_eco.spef
read_spef $PNR_DIR/12_eco.spef
set notes "hold delay cells [expr {$delay_cells < 0 ? "by the whole repair" : $delay_cells}], nets routed anew [llength $changed]\n"
append notes "router markers $markers\nantenna violations $antennas\n[clock_latency_summary]"
route_report 12_eco $notes 1
