# Detailed route of the top
#
# Each call of the router ends after the iterations that the make include
# gives, so that a route that does not close still ends with its database and
# its violations listed. A second call goes on from the first one's wires.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Violations that a call of the router left, counted in its report
proc route_violations {report} {
    set count 0
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $file
    return $count
}

set drc_report [file join $reports 7_route.drc.rpt]
for {set call 1} {$call <= 2} {incr call} {
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -droute_end_iter [flow_setting FLOW_ROUTE_ITERATIONS] \
        -output_drc $drc_report -verbose 1
    set left [route_violations $drc_report]
    puts "route: call $call of the router leaves $left violations"
    if {$left == 0} break
}
check_antennas -report_file [file join $reports 7_route.antennas.rpt]

check_supplies
save_stage 7_route

# The stage's checks time the routed top on estimated wires; its extraction
# follows the antenna repair
estimate_parasitics -placement
run_hooks 7_route

# The database is saved for a look at what was left, and the stage fails
if {$left > 0} {
    error "route: $left violations are left after two calls of the router"
}
