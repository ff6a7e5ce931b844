source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db $PNR_DIR/5_scan_stitch.odb
source [file join [file dirname [info script]] timing.tcl]

estimate_parasitics -placement
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN

estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN

write_db $PNR_DIR/6_repair.odb
stage_report 6_repair
