# acl_lane at-speed capture

set here [file dirname [info script]]
source [file join $here .. core_clock.sdc]
set core_period $core_clock_ns
set scan_shift 0

source [file join $here clocks.sdc]

# Capture: clock gates open, scan flops take their functional input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test procedure holds rst_n inactive from the last shift cycle through every at-speed capture pulse
# (specification, section At-speed capture and the core reset), so the reset's paths from the pin are not
# timed at the core period. Reset faults are tested in slow capture at the 40 ns cycle, where shift.sdc
# times the same paths.
set_case_analysis 1 [get_ports rst_n]

source [file join $here ports.sdc]
