# Change in metal on a released routed level: edits of the edit list, the
# touched nets routed again, and every cell left where and as it was

set started [clock milliseconds]
set level $::env(METAL_LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]
source [file join [file dirname [info script]] edits.tcl]

set block [ord::get_db_block]
set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]

# Routing layers of the level's own route stage
set top_layer [dict get {acl_lane Metal5 acl_top TopMetal1} $level]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

set times [open [file join $reports metal.times] w]
proc step_done {name} {
    set now [clock milliseconds]
    set seconds [expr {($now - $::started) / 1000.0}]
    puts $::times [format "%-16s %8.1f s" $name $seconds]
    flush $::times
    puts [format "metal: %s took %.1f s" $name $seconds]
    set ::started $now
}
step_done read

set edits [metal_resolve_edits [metal_read_edits [flow_setting METAL_EDITS]]]
set base_cells [metal_cell_states]

# Edits
global_route -start_incremental
set touched [metal_apply_edits $edits]
metal_check_drivers $edits $touched
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal: [llength $edits] edits touch [llength $touched] nets: $touched"
global_route -end_incremental

# A net left with one pin keeps the old route's guides, which the antenna
# check refuses
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        $net clearGuides
    }
}
step_done global_route

# Detailed route. The router's options from the tools' settings let it cure an
# antenna violation by metal alone, since a cure by diodes or repeaters would
# add cells; a spare diode is joined by the edit list instead.
set route_options {}
if {[info exists ::env(FLOW_ROUTE_OPTIONS)]} {
    set route_options $::env(FLOW_ROUTE_OPTIONS)
}
set drc_report [file join $reports metal.drc.rpt]
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer {*}$route_options \
    -output_drc $drc_report -verbose 1
step_done detailed_route

set violations 0
set file [open $drc_report r]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $file
set antenna_nets [check_antennas -report_file [file join $reports metal.antennas.rpt]]
step_done check_antennas

# Touched nets that join two pins or more carry wires again
set report [open [file join $reports metal.nets] w]
foreach name $touched {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wired [expr {[$net getWire] ne "NULL"}]
    puts $report [format "%-40s %3d pins %s" $name $pins [expr {$wired ? "routed" : "open"}]]
    if {$pins > 1 && !$wired} {
        close $report
        fail_stage "net $name has $pins pins and no wire after routing"
    }
}
close $report

set cells [metal_compare_cells $base_cells [metal_cell_states]]
puts "metal: $cells cells, every one with the base's master, location and orientation"
check_supplies

# The spare cells now in the function, which the final stage's spare check
# takes out of its ties
set spares [metal_used_spares $edits]
set file [open [file join $results metal.spares] w]
puts -nonewline $file [join [lmap name $spares {string cat $name \n}] ""]
close $file
puts "metal: [llength $spares] spare cells used: $spares"

save_stage metal
if {$violations > 0} {
    fail_stage "$violations routing violations are left, see $drc_report"
}
if {$antenna_nets > 0} {
    fail_stage "$antenna_nets nets break the antenna rules; join a spare diode in the edit list"
}
step_done checks
close $times
