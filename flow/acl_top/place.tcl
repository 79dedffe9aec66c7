# Placement of the top, with its scan segments stitched by location

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan stitch.tcl]
source [file join $flow_dir common reports.tcl]

set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]

# The top routes up to TopMetal1, which carries its signals across the lanes.
# TopMetal1 gets no reserve: at 3.28 um its tracks come two to a routing cell,
# and any cut halves them.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0

# First placement, for the chain order
global_placement -timing_driven -routability_driven -virtual_cts -density 0.6

# Spare cell groups and the version ties, ahead of the segments that take
# the spare flops
source [file join [file dirname [info script]] spares.tcl]

source [file join [file dirname [info script]] stitch.tcl]
global_connect

# Placement with the segments in
global_placement -incremental -timing_driven -routability_driven -virtual_cts -density 0.6
estimate_parasitics -placement

# The core reset's buffer tree by location, ahead of repair
source [file join [file dirname [info script]] reset_tree.tcl]
build_reset_tree

# The TAP reset's too: it crosses 1.2 mm of spine from its pin to the TAP's
# 111 registers, half of them on the falling edge of tck, and left to repair
# it grew a chain of 23 buffers that missed the half cycle by 0.067 ns
build_reset_tree [[[ord::get_db_block] findBTerm trst_n] getNet] tap_reset_tree
detailed_placement
estimate_parasitics -placement

repair_design_with_test_ports
detailed_placement

repair_timing -setup
detailed_placement
check_placement -verbose

# Checks and reports
check_macros
check_supplies
source [file join [file dirname [info script]] check_chains.tcl]
report_stage [file join $reports 4_place]
source [file join [file dirname [info script]] report.tcl]
run_hooks 4_place

save_stage 4_place
write_verilog [file join $results 4_place.v]
