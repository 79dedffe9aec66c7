# Pictures of the top: the whole die and the spine, from a stage's DEF

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drawing has no layer controls without a display, so the supply wiring,
# which would cover the cells, is dropped from this session's copy
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Microns a pixel, so that the whole die stays a small picture
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -resolution $resolution $::env(PICTURE_PNG)

set spine_bottom [expr {[[[$block findInst u_lane2] getBBox] yMax] / 1000.0 - 20}]
set spine_top [expr {[[[$block findInst u_lane0] getBBox] yMin] / 1000.0 + 20}]
set die_width [expr {[[$block getDieArea] dx] / 1000.0}]
save_image -resolution 1.0 -area [list 0 $spine_bottom $die_width $spine_top] \
  [file rootname $::env(PICTURE_PNG)]_spine.png
