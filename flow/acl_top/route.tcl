# Detailed route of the top

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The number of iterations is bounded, so that a route that stops converging
# still ends with its database and its violations listed. Extraction waits
# for the second pass, since it refuses a layout with shorts.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -droute_end_iter [flow_setting FLOW_ROUTE_ITERATIONS] \
    -output_drc [file join $reports 7_route.drc.rpt] -verbose 1

check_supplies
save_stage 7_route
