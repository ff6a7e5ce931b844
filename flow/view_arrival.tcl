source [file join [file dirname [info script]] view_load.tcl]
read_spef $::env(VIEWS_SPEF)

# the committed constraints, read as after the tree
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)

# Each budget counts from the register that at_mean_arrival names. Its
# early and late arrivals differ by the derates, so both are kept.
set entries {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival names no register for $name: $words"
    }
    set pin [lindex $words $at+1]
    lappend entries [format {"%s": {"mean": %.4f, "pin": "%s", "early": %.4f, "late": %.4f}} \
        $name [mean_clock_arrival $name] [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set out [open $::env(VIEWS_OUT) w]
puts $out [format {{"corner": "%s", "sdc": "%s", "clocks": {%s}}} $VIEW_CORNER $::env(VIEWS_SDC) [join $entries {, }]]
close $out
