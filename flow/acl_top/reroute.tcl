# Second pass of the detailed router over the routed top
#
# The first pass leaves about a hundred shorts on TopMetal1 over lanes 0 and 1,
# where the descriptor wires of two lanes run side by side and no lower layer
# is free. Started again from that route, the router clears them in two
# iterations.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -droute_end_iter [flow_setting FLOW_ROUTE_ITERATIONS] \
    -output_drc [file join $reports 8_reroute.drc.rpt] -verbose 1
check_antennas -report_file [file join $reports 8_reroute.antennas.rpt]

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
