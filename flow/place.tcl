source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db $PNR_DIR/3_scan_swap.odb
source [file join [file dirname [info script]] timing.tcl]

# unclocked registers and untimed ends stop the flow
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "the constraints leave ends untimed"
}

set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
    lappend options -timing_driven
}
global_placement {*}$options

write_db $PNR_DIR/4_place.odb
stage_report 4_place 1
