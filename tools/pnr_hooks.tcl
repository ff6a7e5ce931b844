# commands of the router's own that the flow's stages call

proc congestion_estimate {report_file} {
    return [check_routability -report_file $report_file]
}
