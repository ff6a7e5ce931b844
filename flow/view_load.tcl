source [file join [file dirname [info script]] settings.tcl]
source $PLATFORM_TCL

# the router's own commands, by the make include
if {![info exists ::env(PNR_HOOKS)]} {
    error "PNR_HOOKS names no file of the router's own commands"
}
source $::env(PNR_HOOKS)
set_thread_count $::env(VIEWS_THREADS)

# One corner a session, except for the clock arrivals: with several loaded,
# a block's timing view takes the slow corner's clock-to-output at the fast
# corner too.
set VIEW_PROCESS {slow SS typical TT fast FF}
set VIEW_CORNERS $::env(VIEWS_CORNER)
foreach corner $VIEW_CORNERS {
    if {![dict exists $VIEW_PROCESS $corner]} {
        error "no process for the view corner $corner"
    }
}
set several [expr {[llength $VIEW_CORNERS] > 1}]
if {$several} {
    define_corners {*}$VIEW_CORNERS
}

# libraries of each corner, one set for each cell flavour the platform reads
foreach corner $VIEW_CORNERS {
    set corner_option [expr {$several ? [list -corner $corner] : {}}]
    set process [dict get $VIEW_PROCESS $corner]
    foreach lef $platform(stack_cell_lefs) {
        if {![regexp {_28_([A-Z]+)_1x} [file tail $lef] -> flavour]} {
            error "no cell flavour in $lef"
        }
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $platform(stack_kit_dir)/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "expected one $group library for $flavour at $process, found [llength $found]"
            }
            read_liberty {*}$corner_option [lindex $found 0]
        }
    }
    # The banks have a typical view only, which serves every corner.
    read_liberty {*}$corner_option $platform(stack_macro_lib)
}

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
