# Clock tree of the top, then setup and hold repair behind it in every mode

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
estimate_parasitics -placement

# Clock trees
# The lanes' views give the insertion delay of their own trees, and the tree
# builder balances each lane's clk pin against it. The kit's fanout limit of 8
# holds on clock nets too, so a leaf buffer takes at most 8 registers. A bound
# on skew, which the make include adds, keeps the registers on port paths near
# the mean arrival that the port budgets count from.
clock_tree_synthesis -sink_clustering_size 8 {*}[flow_setting FLOW_CTS_OPTIONS]
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

# Lane clocks
# The tree leaves every lane's registers about 0.3 ns ahead of the top's mean
# at the slow corner, and the port budgets, rst_n's in capture among them,
# count from that mean. Buffers on each lane's clk pin bring its registers in
# line with it.
source [file join [file dirname [info script]] clocks.tcl]
set block [ord::get_db_block]
set trim_step 0.06
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $lane]
  set box [[$inst findITerm clk] getBBox]
  set north [expr {[[$inst getBBox] yMin] > [[$block getCoreArea] yCenter]}]
  set x [microns [$box xCenter]]
  set y [expr {$north ? [microns [$box yMin]] - 5.0 : [microns [$box yMax]] + 5.0}]
  for {set added 0} {$added < 4} {incr added} {
    set arrivals [core_clock_arrivals func_slow slow]
    set gap [expr {[lindex [dict get $arrivals top] 1] - [lindex [dict get $arrivals $lane] 1]}]
    if {$gap < $trim_step} break
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $lane/clk] -location [list $x $y] \
      -buffer_name ${lane}_clock_trim
    estimate_parasitics -placement
  }
  puts "cts: $lane clock trimmed by $added buffers, [format %.3f $gap] ns behind the top's mean"
}
detailed_placement
estimate_parasitics -placement
report_scenes [file join $reports 5_cts_before_repair]

repair_design_with_test_ports
detailed_placement

# Setup, then hold, in every mode at both corners. The SRAM inputs ask about
# 0.4 to 1 ns of hold at the fast corner, and a margin of 0.1 ns keeps them met
# once the wires are extracted.
repair_timing -setup -setup_margin 0.05
set before_hold [instance_names]
repair_timing -hold -hold_margin 0.1
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Spare flops are on the tree now, and repair leaves them alone from here
source [file join $flow_dir common spares.tcl]
spare_protect_flops

# Checks and reports
check_macros
check_supplies
source [file join [file dirname [info script]] check_chains.tcl]
report_core_clock [file join $reports 5_cts.clocks]
report_stage [file join $reports 5_cts]
report_scenes [file join $reports 5_cts]
report_added_cells $before_hold [file join $reports 5_cts.hold_cells]
run_hooks 5_cts

save_stage 5_cts
write_verilog [file join $results 5_cts.v]
