# Lane global route, with repairs on its wires, antenna diodes and filler cells

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 crowds first on this kit, so it and Metal3 keep more room than the
# layers above. With 0.65, 0.5 and 0.15, about 40 edges overflowed beside the
# SRAM stack, where the Metal5 straps and the stack's corners narrow the way.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05

global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file [file join $reports 6_groute_before_repair.congestion.rpt]
estimate_parasitics -global_routing
report_stage [file join $reports 6_groute_before_repair]

# Repairs on the global routes, rerouted where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
set before_hold [instance_names]
repair_timing -hold -hold_margin 0.1

# A hold buffer can drive a long wire into an SRAM pin past its slew limit
repair_design
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# The incremental pass leaves a few edges over where the new cells crowd, so
# every net is routed again
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file [file join $reports 6_groute.congestion.rpt]
estimate_parasitics -global_routing

# Antennas: diodes where a long wire meets a gate, with a 30% margin on the ratio
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file [file join $reports 6_groute.antennas.rpt]

# Filler cells before detailed routing. No decap cells, because they break the
# Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Checks and reports
check_supplies
report_stage [file join $reports 6_groute]
report_added_cells $before_hold [file join $reports 6_groute.hold_cells]
report_wire_length -net * -global_route -summary > [file join $reports 6_groute.wires.rpt]
run_hooks 6_groute

save_stage 6_groute
