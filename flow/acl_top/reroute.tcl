# Antenna repair on the routed top, and extraction
#
# Global routing's repair leaves hundreds of nets over the antenna ratio once
# the wires are detailed, most of them the frame bus's inputs, whose long
# Metal5 runs end on a single buffer. Each round puts diodes where the routed
# wires need them and routes the touched nets again; the fillers make room
# for the diodes first and fill the gaps again after.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]
source [file join [file dirname [info script]] edge_inputs.tcl]

set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A diode beside each gate that the antenna report names. Repair finds no
# room for some of them: the south test ports' wires cross a lane on
# TopMetal1 for 870 um into a single hold buffer, a ratio of 13,000, which a
# diode lifts to about 14,000.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
proc add_report_diodes {report} {
    set block [ord::get_db_block]
    set added 0
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "reroute: the antenna report names $name, which is not in the design"
        }
        set net [[$inst findITerm $pin] getNet]
        lassign [$inst getLocation] x y
        set diode [odb::dbInst_create $block $::diode_master "antenna_fix_[$net getId]_$added"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    close $file
    return $added
}

set drc_report [file join $reports 8_reroute.drc.rpt]
set antenna_report [file join $reports 8_reroute.round.antennas.rpt]
for {set round 1} {$round <= 3} {incr round} {
    set nets [check_antennas]
    puts "reroute: round $round starts with $nets nets over the antenna ratio"
    if {$nets == 0} break
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    if {[check_antennas -report_file $antenna_report] > 0} {
        puts "reroute: [add_report_diodes $antenna_report] diodes beside the gates that repair left"
        detailed_placement
        global_connect
    }
    filler_placement $fillers
    global_connect
    find_edge_input_nets
    straight_edge_guides
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -droute_end_iter [flow_setting FLOW_ROUTE_ITERATIONS] \
        -output_drc $drc_report -verbose 1
}
set left [check_antennas -report_file [file join $reports 8_reroute.antennas.rpt]]
check_placement -verbose

check_supplies
save_stage 8_reroute

# Extraction drops the router's patches, so it comes after the stage is saved
extract_parasitics -ext_model_file [file join [flow_setting PLATFORM_DIR] IHP_rcx_patterns.rules]
write_spef [file join $results 8_reroute.spef]
read_spef [file join $results 8_reroute.spef]
report_stage [file join $reports 8_reroute]
report_scenes [file join $reports 8_reroute]
source [file join [file dirname [info script]] clocks.tcl]
report_core_clock [file join $reports 8_reroute.clocks]
run_hooks 8_reroute

# The database is saved for a look at what was left, and the stage fails
if {$left > 0} {
    error "reroute: $left nets are still over the antenna ratio after three rounds"
}
