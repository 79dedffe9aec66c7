# Global route of the placed lane, for its congestion

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

# Metal2 crowds first on this kit: leave it and Metal3 more room than the rest
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set reports [flow_setting FLOW_REPORTS]
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file [file join $reports 5_groute.congestion.rpt]
estimate_parasitics -global_routing
report_stage [file join $reports 5_groute]
report_wire_length -net * -global_route -summary > [file join $reports 5_groute.wires.rpt]
run_hooks 5_groute
