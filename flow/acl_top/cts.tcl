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
# holds on clock nets too, so a leaf buffer takes at most 8 registers. The skew
# bound keeps the registers on port paths near the mean arrival that the port
# budgets count from, and the lanes well within 0.8 ns of the top.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
report_scenes [file join $reports 5_cts_before_repair]

# Every mode holds test_mode and scan_en by case analysis; their nets still
# get buffer trees
repair_design -case_ports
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

# Checks and reports
check_macros
check_supplies
source [file join [file dirname [info script]] check_chains.tcl]
source [file join [file dirname [info script]] clocks.tcl]
report_core_clock [file join $reports 5_cts.clocks]
report_stage [file join $reports 5_cts]
report_scenes [file join $reports 5_cts]
report_added_cells $before_hold [file join $reports 5_cts.hold_cells]
run_hooks 5_cts

save_stage 5_cts
write_verilog [file join $results 5_cts.v]
