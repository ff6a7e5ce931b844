# Nets taken up again by the router. The incremental global route takes the
# nets that change after it starts, so each net loses its wires and has a pin
# taken off and put back once it has started.
proc reroute_nets {nets drc_report} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    with_output_to_variable rerouted {global_route -end_incremental}
    puts $rerouted
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER \
        -droute_end_iter $::DRT_END_ITERATION -verbose 1
    set report [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
    return $markers
}

# fill closes the rows again
proc refill {stage} {
    filler_placement $::FILL_CELLS
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose -report_file_name $::REPORTS_DIR/${stage}_faults.rpt
}
