# Global route of the top behind its clock tree, with repairs on its wires,
# antenna diodes at the lanes' pins and filler cells

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]
source [file join [file dirname [info script]] congestion.tcl]
source [file join [file dirname [info script]] edge_inputs.tcl]

set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Lane pins
# The lanes' abstracts carry no antenna values, so a long top wire into a
# lane input, or from a lane output into a gate, could break the rule with no
# check seeing it. A diode goes beside every lane input pin and beside every
# gate that a lane drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block master net x y} {
  set name "lane_antenna_$::diodes"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
  return $name
}
set diode_names {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $lane]
  set lane_box [$inst getBBox]
  set north [expr {[$lane_box yMin] > [[$block getCoreArea] yCenter]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set y [expr {$north ? [$lane_box yMin] - [dbu 4.0] : [$lane_box yMax] + [dbu 0.5]}]
      lappend diode_names [add_diode $block $diode_master $net [$box xCenter] $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        lappend diode_names [add_diode $block $diode_master $net $x $y]
      }
    }
  }
}
puts "groute: $diodes diodes at the lanes' pins"

# The edge inputs' first cells under their pins (edge_inputs.tcl)
place_edge_buffers
global_connect
detailed_placement
set_dont_touch [get_cells $diode_names]

# Clock pin nets
# The clk and tck pins sit on the south edge, about 900 um from the first
# cells of their trees, and the router takes those nets up the channel between
# the south lanes on the lower metals. Wires four times as wide there keep the
# pins' nets from hiding a resistance behind their capacitance, which a timing
# view of the top gives the chip's driver as a lumped load.
create_ndr -name clock_pin -width {Metal1 *1 Metal2:Metal5 *4 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach port {clk tck} {
  assign_ndr -ndr clock_pin -net [[[$block findBTerm $port] getNet] getName]
}
# The same for the few edge inputs whose pin's track passes too near a supply
# strap to run straight down (edge_inputs.tcl): the router takes them along
# the strip to a free track
foreach net $::edge_inputs_aside {
  assign_ndr -ndr clock_pin -net $net
}

# Layer adjustments: Metal2 and Metal3 keep more room than the layers above,
# where the frame bus and the lanes' ports cross the spine. TopMetal1 gets no
# reserve: at 3.28 um its tracks come two to a routing cell.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0

set congestion_file [file join $reports 6_groute_before_repair.congestion.rpt]
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
report_congestion_parts $congestion_file [file join $reports 6_groute_before_repair.parts]
report_scenes [file join $reports 6_groute_before_repair]

# Repairs on the global routes, rerouted where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
set before_hold [instance_names]
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# The incremental pass leaves a few edges over where the new cells crowd, so
# every net is routed again, with the edge inputs' tracks held
# (edge_inputs.tcl)
reserve_edge_tracks
set congestion_file [file join $reports 6_groute.congestion.rpt]
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
report_congestion_parts $congestion_file [file join $reports 6_groute.parts]

# Antennas of the top's own wires: diodes where a long wire meets a gate, with
# a 30% margin on the ratio
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file [file join $reports 6_groute.antennas.rpt]

# The edge inputs' wires straight down TopMetal1 (edge_inputs.tcl)
release_edge_tracks
straight_edge_guides

# Filler cells before detailed routing. No decap cells, because they break the
# Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Checks and reports
check_macros
check_supplies
source [file join [file dirname [info script]] check_chains.tcl]
source [file join [file dirname [info script]] clocks.tcl]
report_core_clock [file join $reports 6_groute.clocks]
report_stage [file join $reports 6_groute]
report_scenes [file join $reports 6_groute]
report_added_cells $before_hold [file join $reports 6_groute.hold_cells]
report_wire_length -net * -global_route -summary > [file join $reports 6_groute.wires.rpt]
run_hooks 6_groute

save_stage 6_groute
