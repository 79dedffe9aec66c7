# Scan flops in place of every flop of the top but the TAP's

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan swap.tcl]

# The TAP's own flops stay plain, because the TAP controls the test
scan_swap_flops scan_en {u_tap.*}
global_connect

# The bus stages keep their regions through the swap
foreach group [[ord::get_db_block] getGroups] {
  set stage [$group getName]
  if {![string match u_bus_stage* $stage]} continue
  set members [llength [$group getInsts]]
  set flops [llength [get_cells -quiet "$stage.*"]]
  if {$members != $flops} {
    fail_stage "$stage: $members of its $flops cells in its region after the swap"
  }
}

check_supplies
save_stage 3_scan
