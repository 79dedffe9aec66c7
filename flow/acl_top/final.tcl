# Hand-off of the top: database, DEF, netlist and parasitics of the routed top

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join $flow_dir common reports.tcl]

set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]

# Checks of the layout as it stands
check_placement -verbose
check_antennas -report_file [file join $reports final.antennas.rpt]
detailed_route -check_only -output_drc [file join $reports final.drc.rpt]
check_macros
check_supplies

# Scan segments and spare cells as routed
source [file join [file dirname [info script]] check_chains.tcl]
source [file join $flow_dir common spares.tcl]
spare_check
spare_report [file join $reports final_spares.txt]

write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]

extract_parasitics -ext_model_file [file join [flow_setting PLATFORM_DIR] IHP_rcx_patterns.rules]
write_spef [file join $results final.spef]
# Copies scaled to the slow and fast corners, as sign-off reads the wires,
# which the flat timing of the top with its lanes reads too
read_scene_wires [file join $results final.spef]
report_stage [file join $reports final]
report_scenes [file join $reports final]
run_hooks final
