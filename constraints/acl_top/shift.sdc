# acl_top scan shift at the tester's 40 ns cycle

set here [file dirname [info script]]
source [file join $here .. core_clock.sdc]
set core_period 40.0
set fabric_period 40.0
set scan_shift 1

source [file join $here clocks.sdc]

# Shift: clock gates open, reset bypass on, every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
