# acl_top TAP mode, with the TAP and its data registers on tck while the core keeps clk

set here [file dirname [info script]]
source [file join $here .. core_clock.sdc]
set core_period $core_clock_ns
set fabric_period 10.0
set scan_shift 0

source [file join $here clocks.sdc]

# Test logic off, as in function
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
