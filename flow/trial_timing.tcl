source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] trial_settings.tcl]
source $PLATFORM_TCL

# the router's own commands, by the make include
if {![info exists ::env(PNR_HOOKS)]} {
    error "PNR_HOOKS names no file of the router's own commands"
}
source $::env(PNR_HOOKS)
set_thread_count $::env(VIEWS_THREADS)
set started [clock milliseconds]

# One corner a session: with several loaded, a block's timing view takes
# the slow corner's clock-to-output at the fast corner too.
set corner $::env(TRIAL_CORNER)
if {![dict exists $TRIAL_CORNERS $corner]} {
    error "no process for the trial corner $corner"
}
set process [dict get $TRIAL_CORNERS $corner]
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
read_liberty $::env(TRIAL_LIB)

read_lef $platform(tech_lef)
foreach lef $platform(stack_cell_lefs) {
    read_lef $lef
}
read_lef $::env(TRIAL_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design $TRIAL_TOP
read_spef $::env(TRIAL_SPEF)

# a constraint that matches nothing stops the trial
with_output_to_variable messages {read_sdc $TRIAL_SDC}
puts -nonewline $messages
set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|does nothing}]
if {[llength $unmatched]} {
    error "constraints that match nothing in $TRIAL_SDC: [join $unmatched {, }]"
}

# the block's arcs by the pin that they end on, or start from for a check
set inst [get_cells $TRIAL_INSTANCE]
set roles {}
foreach edge [get_timing_edges -of_objects $inst] {
    if {![regexp {^(\S+) -> (\S+) (.+)$} [get_full_name $edge] -> from to role]} {
        error "timing edge not understood: [get_full_name $edge]"
    }
    dict lappend roles $to $role
}

proc slack_value {pin side} {
    set slack [get_property $pin $side]
    expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.2f $slack] : "null"}
}

# each block pin: direction, arcs, worst setup and hold slack, logic value
set entries {}
foreach pin [get_pins -of_objects $inst] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ni {input output}} {
        continue
    }
    set arcs [lsort -unique [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]]
    lappend entries [format {"%s": {"direction": "%s", "arcs": [%s], "setup": %s, "hold": %s, "value": "%s"}} \
        [get_name $pin] [get_property $pin direction] [join [lmap arc $arcs {format {"%s"} $arc}] {, }] \
        [slack_value $pin slack_max] [slack_value $pin slack_min] [sta::pin_sim_logic_value $pin]]
}

set out [open $::env(TRIAL_OUT) w]
puts $out [format {{"corner": "%s", "lib": "%s", "setup": %.2f, "hold": %.2f, "seconds": %.1f, "pins": {%s}}} \
    $corner $::env(TRIAL_LIB) [worst_slack -max] [worst_slack -min] \
    [expr {([clock milliseconds] - $started) / 1000.0}] [join $entries {, }]]
close $out
