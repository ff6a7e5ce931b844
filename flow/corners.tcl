source [file join [file dirname [info script]] settings.tcl]
source $PLATFORM_TCL

# the router's own commands, by the make include
if {![info exists ::env(PNR_HOOKS)]} {
    error "PNR_HOOKS names no file of the router's own commands"
}
source $::env(PNR_HOOKS)
set_thread_count $NUM_CORES
file mkdir $PNR_DIR $REPORTS_DIR

if {$platform(max_routing_layer) ne $MAX_ROUTING_LAYER} {
    error "platform tops out at $platform(max_routing_layer), settings at $MAX_ROUTING_LAYER"
}

# the stage's timing corners, one set of libraries for each cell flavour the platform reads
# A stage that judges one corner loads it alone, as the sign-off does: with
# both loaded, the fast corner's port budgets count from another reference
# register and its input hold reads several ps better.
# The banks have a typical view only, which serves every corner.
if {![info exists STAGE_CORNERS]} {
    set STAGE_CORNERS [dict keys $TIMING_CORNERS]
}
define_corners {*}$STAGE_CORNERS
foreach corner $STAGE_CORNERS {
    set process [dict get $TIMING_CORNERS $corner]
    foreach lef $platform(stack_cell_lefs) {
        if {![regexp {_28_([A-Z]+)_1x} [file tail $lef] -> flavour]} {
            error "no cell flavour in $lef"
        }
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $platform(stack_kit_dir)/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "expected one $group library for $flavour at $process, found [llength $found]"
            }
            read_liberty -corner $corner [lindex $found 0]
        }
    }
    read_liberty -corner $corner $platform(stack_macro_lib)
}
