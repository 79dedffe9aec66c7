# acl_lane functional mode

set core_period 7.5
set scan_shift 0
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# Test logic off: clock gates enabled by function, no shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
