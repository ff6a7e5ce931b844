# a constraint that matches nothing stops the flow
with_output_to_variable sdc_messages {read_sdc $SDC_FILE}
puts -nonewline $sdc_messages
set unmatched [lsearch -all -inline -regexp [split $sdc_messages \n] {not found|does nothing}]
if {[llength $unmatched]} {
    error "constraints that match nothing: [join $unmatched {, }]"
}
source $platform(set_rc_tcl)
set_dont_use $DONT_USE_CELLS

# the platform's global-route settings read these from the environment
set ::env(MIN_ROUTING_LAYER) $MIN_ROUTING_LAYER
set ::env(MIN_CLK_ROUTING_LAYER) $MIN_CLK_ROUTING_LAYER
set ::env(MAX_ROUTING_LAYER) $MAX_ROUTING_LAYER
source $platform(fastroute_tcl)

# The functional mode of the sign-off holds the scan enable low, and the
# shift mode times it. The flow lets it switch in every stage, so that repair
# builds its tree to every SE pin and clock-gate test enable, and the shift
# paths get hold repair.
unset_case_analysis [get_ports $SCAN_ENABLE]

# bank clock gates, early until the tree stands
if {[info exists BANK_CLOCK_GATES] && $BANK_CLOCK_GATES && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    source [file join [file dirname [info script]] bank_gates.tcl]
    bank_gate_latency
}
