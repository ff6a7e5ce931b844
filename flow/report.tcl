proc stage_report {stage {routability 0} {paths 0}} {
    set text ""
    estimate_parasitics -placement
    with_output_to_variable area {report_design_area}
    with_output_to_variable wns {report_worst_slack -max -digits 1}
    with_output_to_variable tns {report_tns -digits 1}
    with_output_to_variable hold {report_worst_slack -min -digits 1}
    append text "$stage\n" $area "setup $wns" $tns "hold $hold"
    if {$routability} {
        with_output_to_variable route {
            set clean [congestion_estimate $::REPORTS_DIR/${stage}_congestion.rpt]
        }
        set overflow [lsearch -all -inline -regexp [split $route \n] {GRT-|[Oo]verflow}]
        append text "routability [expr {$clean ? "clean" : "overflow"}]\n" [join $overflow \n] \n
    }
    if {$paths} {
        with_output_to_variable ends {report_checks -path_delay max -group_path_count $paths -format end}
        with_output_to_variable worst {report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout capacitance slew} -digits 1}
        append text $ends $worst
    }
    set report [open $::REPORTS_DIR/$stage.rpt w]
    puts $report $text
    close $report
    puts $text
}
