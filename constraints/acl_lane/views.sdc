# acl_lane timing views for the top: core clock, test ports free, no port drivers

set here [file dirname [info script]]
source [file join $here .. core_clock.sdc]
set core_period $core_clock_ns
set scan_shift 0
set port_drivers 0

source [file join $here clocks.sdc]

# No case analysis: the views keep the functional, shift and capture arcs
# alike, and the top holds test_mode and scan_en by mode
source [file join $here ports.sdc]
