# Scan flops in place of every flop of the lane

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan swap.tcl]

scan_swap_flops scan_en
global_connect

check_supplies
save_stage 3_scan
