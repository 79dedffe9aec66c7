# Timing of a saved stage in one mode at one corner

source [file join [file dirname [info script]] setup.tcl]

set prefix [flow_setting TIMING_PREFIX]

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_wires [file rootname [flow_setting FLOW_INPUT]].spef
} else {
    estimate_parasitics -placement
}

set summary [open $prefix.summary w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
close $summary
report_checks -path_delay max -group_path_count 5 -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt
run_hooks modes/[file tail $prefix]
