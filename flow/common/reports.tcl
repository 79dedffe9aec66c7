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

# Names of the instances, to tell later which cells a step added
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Cells added since the given names, against the area of all standard cells
proc report_added_cells {before file} {
    set added 0
    set added_area 0.0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {![dict exists $before [$inst getName]]} {
            incr added
            set added_area [expr {$added_area + $area}]
        }
    }
    set report [open $file w]
    puts $report "added_cells $added"
    puts $report [format "added_area_um2 %.1f" $added_area]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "added_share_pct %.2f" [expr {100.0 * $added_area / $cell_area}]]
    close $report
}
