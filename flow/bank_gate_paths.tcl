# setup at every bank clock gate's enable and at the bank pins it gates, on
# one stage's database, for the run records
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] bank_gates.tcl]
set stage $::env(BANK_GATE_STAGE)
read_db $PNR_DIR/$stage.odb
if {![string match {[0-7]_*} $stage]} {
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] timing.tcl]
estimate_parasitics -placement

set lines [list [format "  %-50s %-8s %8s %8s  %-10s %8s" gate pin clock slack "bank pin" slack]]
foreach entry [bank_gate_list] {
    lassign $entry bank gate pin
    set name [bank_gate_name $gate]
    set enable [get_pins $name/ENA]
    set enable_slack [get_property $enable slack_max_rise]
    set enable_slack [expr {min($enable_slack, [get_property $enable slack_max_fall])}]
    set clock_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set port [expr {[[$pin getMTerm] getName] eq "rclk" ? "ren_in" : "wen_in"}]
    set bank_enable [get_pins [bank_gate_name $bank]/$port]
    set bank_slack [expr {min([get_property $bank_enable slack_max_rise], [get_property $bank_enable slack_max_fall])}]
    lappend lines [format "  %-50s %-8s %8.1f %8.1f  %-10s %8.1f" $name ENA $clock_arrival $enable_slack $port $bank_slack]
}
set report [open $REPORTS_DIR/bank_gate_paths_$stage.rpt w]
puts $report "setup of the bank gate enables on $stage, ps"
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay max -to [get_pins *u_read_gate.u_icg/ENA] -format full_clock_expanded -digits 1
