# acl_lane timing views for the top: core clock, test ports free, no port drivers

set core_period 7.5
set scan_shift 0
set port_drivers 0
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# No case analysis: the views keep the functional, shift and capture arcs
# alike, and the top holds test_mode and scan_en by mode
source [file join $here ports.sdc]
