# Pictures of the top: lanes, spine memories and the frame bus's two flop stages

set picture_groups {
  lanes           7 u_lane?
  memories        2 *.u_macro
  "bus stage 0"   1 u_bus_stage0.*
  "bus stage 1"   4 u_bus_stage1.*
  "update flops"  0 u_update.*
}
source [file join [file dirname [info script]] .. picture.tcl]
