source [file join [file dirname [info script]] load.tcl]
read_db $PNR_DIR/10_detail_route.odb

# fillers close every row; the taps stay where the floorplan put them
filler_placement $FILL_CELLS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name $REPORTS_DIR/11_fill_faults.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $PNR_DIR/11_fill.odb

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        dict incr counts $type
    }
}
set report [open $REPORTS_DIR/11_fill.rpt w]
puts $report "fill of $DESIGN_NAME"
dict for {type count} $counts {
    puts $report [format "  %-12s %7d" $type $count]
}
close $report
