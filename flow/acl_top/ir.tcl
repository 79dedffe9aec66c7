# Static IR drop of the placed top, fed at its supply taps
#
# An estimate before the workload's activity and the lanes' own power exist:
# every net toggles at 0.2 per cycle and each lane draws LANE_POWER_MW.

source [file join [file dirname [info script]] setup.tcl]

set reports [flow_setting FLOW_REPORTS]
set block [ord::get_db_block]
estimate_parasitics -placement

set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set_pdnsim_inst_power -inst $lane -power [expr {[flow_setting LANE_POWER_MW] / 1000.0}]
}

# One source at each tap, at the cell library's supply or at ground
set library [open [lindex [flow_setting FLOW_LIBS] 0]]
regexp {nom_voltage\s*:\s*([\d.]+)} [read $library 20000] -> supply
close $library
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources [file join $reports 5_ir.$net_name.sources]
  set file [open $sources w]
  foreach pin [[$block findBTerm $net_name] getBPins] {
    set box [$pin getBBox]
    puts $file [format "%.3f, %.3f, %.3f, %.3f" [microns [$box xCenter]] [microns [$box yCenter]] \
      [microns [$box dx]] $volts]
  }
  close $file
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file [file join $reports 5_ir.$net_name.csv]
}
