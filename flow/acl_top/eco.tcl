# ECO on the routed top: port buffers, then setup and hold repaired on the
# extracted wires at each scene's corner, and the changed nets routed again

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join $flow_dir common reports.tcl]

set block [ord::get_db_block]
set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The routed stage's own extraction: extracting here would drop the router's
# patches from the saved result
read_scene_wires [flow_setting ECO_SPEF]
report_scenes [file join $reports 9_eco_before]

# Every cell as it stands, to find what the repairs change
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [cell_states]

# Standing cells are locked while the new and resized ones find room
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# Lane clocks against the routed tree
# The top's tree waits for the lanes' own trees behind their clk pins, and
# routing slows its long trunk more than the lanes' short feeds: with the
# spare cells in, the top's registers came 0.25 ns after the lanes' once
# routed, where the tree had them level. Buffers at a lane's clk pin bring its
# registers to 0.3 ns after the top's mean arrival, one at a time while the
# gap is over half a buffer's delay, at most four. The lanes come late on
# purpose: the capture mode's reset into the lanes is the tightest path
# across the boundary, and missed by up to 0.1 ns with the lanes 0.1 ns late,
# while the lanes' outputs into the top keep over 1 ns of setup and hold
# across the boundary is repaired below. With the edge inputs' tracks held
# (edge_inputs.tcl) the spine routes more round, and the reset into u_lane0
# missed by 0.13 ns at 0.2 ns late; at 0.3 ns it met with 0.15 ns to spare.
source [file join [file dirname [info script]] clocks.tcl]
set lane_lag 0.3
set lane_delays 0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    for {set count 0} {$count < 4} {incr count} {
        set arrivals [core_clock_arrivals func_slow slow]
        set gap [expr {[lindex [dict get $arrivals top] 1] + $lane_lag - [lindex [dict get $arrivals $lane] 1]}]
        if {$count == 0} {
            set first_gap $gap
            if {$gap < 0.05} break
        } elseif {$gap < $step / 2} {
            break
        }
        set before_mean [lindex [dict get $arrivals $lane] 1]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $lane/clk] \
            -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delayed
        set after_mean [lindex [dict get [core_clock_arrivals func_slow slow] $lane] 1]
        set step [expr {$after_mean - $before_mean}]
        incr lane_delays
    }
    puts [format "eco: %s clock %.3f ns before its aim, %.1f ns after the top's registers; %d buffers at its clk pin" \
        $lane $first_gap $lane_lag $count]
}

# A buffer behind every switching input port. The north ports run straight
# into the lanes' pins, and a few AHB and test inputs into one gate each, so
# repair gave them none.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk hclk tck}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_antennanp"} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer -net_name port_net
        incr port_buffers
    }
}
puts "eco: $port_buffers input ports buffered"

repair_design
repair_timing -setup -setup_margin 0.05
set before_hold [instance_names]
repair_timing -hold -hold_margin 0.05

# Resized cells may move; the rest stay where they are
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose cells are new, resized or moved are routed again
set changed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental
set drc_report [file join $reports 9_eco.drc.rpt]
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -droute_end_iter [flow_setting FLOW_ROUTE_ITERATIONS] -output_drc $drc_report -verbose 1

# Rerouted long nets can break the antenna rules again
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -droute_end_iter [flow_setting FLOW_ROUTE_ITERATIONS] -output_drc $drc_report -verbose 1
}
set antenna_nets [check_antennas -report_file [file join $reports 9_eco.antennas.rpt]]

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
save_stage 9_eco

extract_parasitics -ext_model_file [file join [flow_setting PLATFORM_DIR] IHP_rcx_patterns.rules]
write_spef [file join [flow_setting FLOW_RESULTS] 9_eco.spef]
read_scene_wires [file join [flow_setting FLOW_RESULTS] 9_eco.spef]
report_stage [file join $reports 9_eco]
report_scenes [file join $reports 9_eco]
report_added_cells $before_hold [file join $reports 9_eco.hold_cells]
source [file join [file dirname [info script]] clocks.tcl]
report_core_clock [file join $reports 9_eco.clocks]
run_hooks 9_eco

# The database is saved for a look at what was left, and the stage fails
set violations 0
set file [open $drc_report r]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $file
if {$violations > 0} {
    error "eco: the router left $violations violations"
}
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets are over the antenna ratio after the repair"
}
