# Stage reports

proc report_stage {prefix} {
    set summary [open $prefix.summary w]
    puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
    close $summary

    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 3 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
    report_design_area > $prefix.area.rpt
    report_cell_usage > $prefix.cells.rpt
}
