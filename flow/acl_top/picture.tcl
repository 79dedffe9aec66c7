# Pictures of the top: lanes, spine memories, the frame bus's two flop stages
# and the spare cells

set picture_groups {
  lanes           7 u_lane?
  memories        2 *.u_macro
  "bus stage 0"   1 u_bus_stage0.*
  "bus stage 1"   4 u_bus_stage1.*
  "update flops"  0 u_update.*
  "spare cells"   3 spare_*
}
source [file join [file dirname [info script]] .. picture.tcl]
