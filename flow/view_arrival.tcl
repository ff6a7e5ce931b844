source [file join [file dirname [info script]] view_load.tcl]
foreach corner $VIEW_CORNERS spef $::env(VIEWS_SPEF) {
    read_spef -corner $corner $spef
}

# the committed constraints, read as after the tree
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)

# With every corner loaded, at_mean_arrival names the one register that is
# nearest the mean at all of them, so one file serves every corner.
set entries {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival names no register for $name: $words"
    }
    set pin [lindex $words $at+1]
    set corners {}
    foreach corner $VIEW_CORNERS {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $name at [get_full_name $pin] at $corner: $text"
        }
        lappend corners [format {"%s": {"mean": %.4f, "early": %.4f, "late": %.4f}} \
            $corner [mean_clock_arrival $name $corner] $early $late]
    }
    lappend entries [format {"%s": {"pin": "%s", "corners": {%s}}} $name [get_full_name $pin] [join $corners {, }]]
}
set out [open $::env(VIEWS_OUT) w]
puts $out [format {{"sdc": "%s", "clocks": {%s}}} $::env(VIEWS_SDC) [join $entries {, }]]
close $out
