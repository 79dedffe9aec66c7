# acl_lane functional mode

set here [file dirname [info script]]
source [file join $here .. core_clock.sdc]
set core_period $core_clock_ns
set scan_shift 0

source [file join $here clocks.sdc]

# Test logic off: clock gates enabled by function, no shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
