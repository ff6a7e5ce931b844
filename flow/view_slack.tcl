source [file join [file dirname [info script]] view_load.tcl]
if {$several} {
    foreach corner $VIEW_CORNERS spef $::env(VIEWS_SPEF) {
        read_spef -corner $corner $spef
    }
} else {
    read_spef $::env(VIEWS_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)

# worst slacks at each corner, in ps
set corners {}
foreach corner $VIEW_CORNERS {
    set scene [expr {$several ? [list -scene $corner] : {}}]
    lappend corners [format {"%s": {"setup": %.4f, "hold": %.4f}} $corner \
        [worst_slack -max {*}$scene] [worst_slack -min {*}$scene]]
}

# each port's worst setup and hold slack over the corners; null where no path is timed
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slacks {}
    foreach side {slack_max slack_min} {
        set slack [get_property $port $side]
        lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.4f $slack] : "null"}]
    }
    lappend ports [format {"%s": [%s]} [get_full_name $port] [join $slacks {, }]]
}

set out [open $::env(VIEWS_OUT) w]
puts $out [format {{"sdc": "%s", "corners": {%s}, "ports": {%s}}} $::env(VIEWS_SDC) [join $corners {, }] [join $ports {, }]]
close $out
