# Slack of a saved stage in every mode and corner

source [file join [file dirname [info script]] setup.tcl]

if {[info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_scenes [file join [flow_setting FLOW_REPORTS] [flow_setting FLOW_STAGE]]
