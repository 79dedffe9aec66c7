# acl_lane TAP mode: the lane has no TAP logic and keeps running on clk while the TAP shifts

source [file join [file dirname [info script]] func.sdc]
