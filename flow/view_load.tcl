source [file join [file dirname [info script]] settings.tcl]
source $PLATFORM_TCL

# the router's own commands, by the make include
if {![info exists ::env(PNR_HOOKS)]} {
    error "PNR_HOOKS names no file of the router's own commands"
}
source $::env(PNR_HOOKS)
set_thread_count $::env(VIEWS_THREADS)

# One corner a session: with several loaded, a block's timing view takes
# the slow corner's clock-to-output at the fast corner too.
set VIEW_PROCESS {slow SS typical TT fast FF}
set VIEW_CORNER $::env(VIEWS_CORNER)
if {![dict exists $VIEW_PROCESS $VIEW_CORNER]} {
    error "no process for the view corner $VIEW_CORNER"
}
set process [dict get $VIEW_PROCESS $VIEW_CORNER]

# libraries of the corner, one set for each cell flavour the platform reads
foreach lef $platform(stack_cell_lefs) {
    if {![regexp {_28_([A-Z]+)_1x} [file tail $lef] -> flavour]} {
        error "no cell flavour in $lef"
    }
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $platform(stack_kit_dir)/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group library for $flavour at $process, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
# The banks have a typical view only, which serves every corner.
read_liberty $platform(stack_macro_lib)

read_db $PNR_DIR/final.odb

# a constraint that matches nothing stops the view
proc read_constraints {path} {
    with_output_to_variable messages {read_sdc $path}
    puts -nonewline $messages
    set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|does nothing}]
    if {[llength $unmatched]} {
        error "constraints that match nothing in $path: [join $unmatched {, }]"
    }
}
