# clock latency at every register and bank of the final layout, one corner
# a session as the sign-off times them, for the run records
set STAGE_CORNERS [list $::env(CLOCK_CORNER)]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_db $PNR_DIR/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

define_process_corner -ext_model_index 0 $platform(rcx_rules)
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $PNR_DIR/clock_table_$::env(CLOCK_CORNER).spef
read_spef $PNR_DIR/clock_table_$::env(CLOCK_CORNER).spef

set table [clock_latency_summary]
set report [open $REPORTS_DIR/clock_table_$::env(CLOCK_CORNER).rpt w]
puts $report $table
close $report
puts $table
