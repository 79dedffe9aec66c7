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
# registers to 0.2 ns after the top's mean arrival, one at a time while the
# gap is over half a buffer's delay, at most four. The lanes come late on
# purpose: the capture mode's reset into the lanes is the tightest path
# across the boundary, and missed by up to 0.1 ns with the lanes 0.1 ns late,
# while the lanes' outputs into the top keep over 1 ns of setup and hold
# across the boundary is repaired below.
source [file join [file dirname [info script]] clocks.tcl]
set lane_lag 0.2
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

# Clock pins of registers over the slew that sign-off allows
# A leaf of the tree can hold registers on both sides of a memory, whose wire
# then runs round it: on 17997c8's successor two registers under the token
# memory, on the leaf of six above it, read 154.5 ps at the typical corner,
# over sign-off's 150 ps (0.164 ns here at the slow corner, where register
# pins under 0.145 ns read under 150 ps there). Such registers get a buffer
# of their own beside them, on the same leaf.
set clock_slew_limit 0.145
set far_sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    with_output_to_variable text {report_slews -scene func_slow $pin}
    if {![regexp {\^ ([\d.]+):([\d.]+)} $text -> early late]} continue
    if {$late > $clock_slew_limit} {
        dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set clock_repeaters 0
dict for {leaf pins} $far_sinks {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $pins] / 1000.0}]
    set y [expr {$y / [llength $pins] / 1000.0}]
    # Spare flops keep their place and ties; only their clock pin moves to the
    # new buffer, so their hold from repair is lifted for the insertion
    set kept {}
    foreach pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_repeater -net_name clock_repeated
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    incr clock_repeaters
    puts [format "eco: %d registers of %s over %.3f ns of clock slew get a buffer at (%.1f, %.1f)" \
        [llength $pins] $leaf $clock_slew_limit $x $y]
}
puts "eco: $clock_repeaters clock buffers for registers far out on their leaf"

# The BIST start pulse reaches the core's synchronizer through two delay
# cells. A trst_n up to 1.25 ns after a core edge at the pins must not cancel
# a start (interface, Test access port), but the synchronizer's clock arrives
# about 2.5 ns after the pin's edge at the slow corner, and without them the
# short path from trst_n through the start flop's clear reached it first, by
# 0.36 ns (release candidate 503aaea). They go in here, on the routed top,
# so that placement and the tree stay as they are. The TAP window check
# times both sides.
set tap_start_sink [get_pins {u_bist.u_tap_sync.first*/D}]
if {[llength $tap_start_sink] != 1} {
    error "eco: [llength $tap_start_sink] synchronizer inputs for the TAP start, one expected"
}
lassign [[$block findInst [get_full_name [get_cells -of_objects $tap_start_sink]]] getLocation] sync_x sync_y
set tap_start_delays {}
foreach stage {1 0} {
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $tap_start_sink \
        -location [list [expr {$sync_x / 1000.0}] [expr {$sync_y / 1000.0}]] -buffer_name tap_start_delay_$stage]
    lappend tap_start_delays $delay
    set tap_start_sink [get_pins [get_full_name $delay]/A]
}
set_dont_touch $tap_start_delays
puts "eco: two delay cells ahead of the TAP start's synchronizer"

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

# Slew and load with a fifth of each limit in hand, the test ports' trees
# included: sign-off counts 12% more wire capacitance at the slow corner than
# these wires have, and an inverter of scan_en on a 1,100 um net, which repair
# under the modes' case analysis passed over, read 2.58 ns there
repair_design_with_test_ports -slew_margin 20 -cap_margin 20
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

# Capacitance of the new wires as extracted
# The repairs above estimate a new buffer's wire from placement, at about
# 0.21 fF a micron, where the routed spine gives over twice as much: on
# 17997c8's successor two buf_1 drove 640 um wires of 349 and 357 fF at the
# slow corner, over the 300 fF of their Liberty limit, which sign-off holds.
# So the routed result is extracted, and a buffer or inverter over its limit
# is sized up and its wires routed again.
extract_parasitics -ext_model_file [file join [flow_setting PLATFORM_DIR] IHP_rcx_patterns.rules]
set first_spef [file join [flow_setting FLOW_RESULTS] 9_eco.first.spef]
write_spef $first_spef
read_scene_wires $first_spef
if {[catch {with_output_to_variable text {report_check_types -max_capacitance -violators -scene func_slow}}]} {
    with_output_to_variable text {report_check_types -max_capacitance -violators}
}
set upsized {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $upsized $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind drive]} {
        puts "eco: $name ($master) is over its capacitance limit and is not a buffer or inverter"
        continue
    }
    set bigger [expr {$drive < 4 ? 4 : 2 * $drive}]
    set new [[ord::get_db] findMaster ${kind}_$bigger]
    if {$new eq "NULL"} {
        puts "eco: $name ($master) is over its capacitance limit and has no larger size"
        continue
    }
    $inst swapMaster $new
    dict set upsized $name $inst
    puts "eco: $name from $master to ${kind}_$bigger, over its capacitance limit"
}
if {[dict size $upsized]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"
            && ![dict exists $upsized [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst [dict values $upsized] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -droute_end_iter [flow_setting FLOW_ROUTE_ITERATIONS] -output_drc $drc_report -verbose 1
    set antenna_nets [check_antennas -report_file [file join $reports 9_eco.antennas.rpt]]
}
puts "eco: [dict size $upsized] drivers sized up for their extracted load"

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
