# Lane placement, with the scan chains stitched by location

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan stitch.tcl]
source [file join $flow_dir common reports.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]

# First placement, for the chain order
global_placement -density 0.6

# Spare cell groups, ahead of the chains that take their flops
source [file join [file dirname [info script]] spares.tcl]

# Scan chains
# Four segments per lane, equal to one flop, each from scan_in[k] to scan_out[k],
# which scan_en gates.
scan_stitch 4 scan_in scan_out scan_en [file join $results scan_chains.tsv]
global_connect

# Placement with the chains in
global_placement -density 0.6 -incremental -timing_driven
estimate_parasitics -placement

# The functional constraints hold test_mode and scan_en at 0, and repair
# passes over ports under case analysis. Free them for the repair, so the
# clock gates' test enables and the scan enables get buffer trees.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports

# A buffer of its own at every port, the clock aside
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# Setup repair on ideal clocks, so long wires get their buffers before timing
# is judged
repair_timing -setup
detailed_placement
check_placement -verbose

# Checks and reports
check_macros
check_supplies
report_stage [file join $reports 4_place]
run_hooks 4_place

save_stage 4_place
write_verilog [file join $results 4_place.v]
