# acl_lane at-speed capture

set core_period 7.5
set scan_shift 0
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# Capture: clock gates open, scan flops take their functional input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
