# acl_top memory BIST, with the engines on the SRAMs' BIST ports

set here [file dirname [info script]]
source [file join $here .. core_clock.sdc]
set core_period $core_clock_ns
set fabric_period 10.0
set scan_shift 0

source [file join $here clocks.sdc]

# Test logic off, as in function
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST running: grants, refills, configuration and the clear stopped until reset, and the macros on their BIST
# ports. The controller and the engine hold these levels from BIST entry to the next reset, so the functional
# requests that they shut out are not timed.
set_case_analysis 1 [get_pins {u_bist.bist_stop*/Q}]
set_case_analysis 1 [get_pins {u_bist_engine.bist_en*/Q}]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
