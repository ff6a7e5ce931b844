# figures of a stage whose parasitics are already set, from routes or extraction
proc violating_ends {side} {
    with_output_to_variable text {
        report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end
    }
    llength [lsearch -all [split $text \n] {*VIOLATED*}]
}

# ends whose slack lies under a margin, in ps
proc ends_under {side margin} {
    with_output_to_variable text {
        report_checks -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -format end
    }
    llength [lsearch -all -regexp [split $text \n] {\((MET|VIOLATED)\)}]
}

proc route_report {stage {notes ""} {paths 0}} {
    set text "$stage\n"
    with_output_to_variable area {report_design_area}
    with_output_to_variable wns {report_worst_slack -max -digits 1}
    with_output_to_variable tns {report_tns -max -digits 1}
    with_output_to_variable hold {report_worst_slack -min -digits 1}
    with_output_to_variable hold_tns {report_tns -min -digits 1}
    append text $area "setup $wns" $tns "  ends violating setup [violating_ends max]\n" \
        "hold $hold" $hold_tns "  ends violating hold [violating_ends min]\n"
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr cells
        }
    }
    append text "cells $cells without fillers\n"
    if {$notes ne ""} {
        append text [string trim $notes] \n
    }
    if {$paths} {
        with_output_to_variable setup_paths {
            report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout capacitance slew} -digits 1
        }
        with_output_to_variable hold_paths {
            report_checks -path_delay min -sort_by_slack -group_path_count 1 -fields {fanout capacitance slew} -digits 1
        }
        append text $setup_paths $hold_paths
    }
    set report [open $::REPORTS_DIR/$stage.rpt w]
    puts $report $text
    close $report
    puts $text
}

# lines of a command's output that tell of congestion
proc congestion_lines {output} {
    join [lsearch -all -inline -regexp [split $output \n] {GRT-|[Oo]verflow}] \n
}
