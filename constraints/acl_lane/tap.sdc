# acl_lane TAP mode

# The lane has no TAP logic and keeps running on clk while the TAP shifts, so it takes the functional constraints
source [file join [file dirname [info script]] func.sdc]
