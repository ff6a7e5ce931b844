source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db $PNR_DIR/6_repair.odb
source [file join [file dirname [info script]] timing.tcl]

detailed_placement -max_displacement $DPL_MAX_DISPLACEMENT
optimize_mirroring
check_placement -verbose -report_file_name $REPORTS_DIR/7_detail_place_faults.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $PNR_DIR/7_detail_place.odb
write_def $PNR_DIR/7_detail_place.def
write_verilog $PNR_DIR/7_detail_place.v
stage_report 7_detail_place 1 10
