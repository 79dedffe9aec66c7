# Lane hand-off: database, DEF, netlist and parasitics of the routed lane

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

set results [flow_setting FLOW_RESULTS]
set reports [flow_setting FLOW_REPORTS]

# Checks of the layout as it stands
check_placement -verbose
check_antennas -report_file [file join $reports final.antennas.rpt]
drt::check_drc -output_file [file join $reports final.drc.rpt]
check_macros
check_supplies

# Scan chains and spare cells as routed
source [file join $flow_dir common spares.tcl]
set passed 0
set failed 0
set flops [instances_of_master sg13g2_sdfrbp*]
source [file join $flow_dir scan chains.tcl]
if {$failed > 0} {
    fail_stage "final: $failed scan chain checks failed"
}
spare_check
spare_report [file join $reports final_spares.txt]

write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]

extract_wires [file join $results final.spef]
report_stage [file join $reports final]
run_hooks final
