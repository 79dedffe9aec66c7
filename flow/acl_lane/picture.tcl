# Pictures of the lane: memories and the flops of each unit

set picture_groups {
  memories          7 *.u_macro
  ingress           0 u_ingress.*
  scheduler         1 u_sched.*
  "read registers"  2 {rule?_read* desc_read* state_read*}
  configuration     3 u_cfg.*
  pass              4 u_pass.*
  ring              5 u_ring.*
  BIST              6 u_bist.*
}
source [file join [file dirname [info script]] .. picture.tcl]
