# Trial global route of the placed top, and its congestion in the spine

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]
source [file join [file dirname [info script]] congestion.tcl]

set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0

set congestion_file [file join $reports 4_trial.congestion.rpt]
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
report_stage [file join $reports 4_trial]
report_scenes [file join $reports 4_trial]
report_wire_length -net * -global_route -summary > [file join $reports 4_trial.wires.rpt]

report_congestion_parts $congestion_file [file join $reports 4_trial.parts]
run_hooks 4_trial
