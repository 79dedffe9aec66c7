# Power grid of acl_top

set block [ord::get_db_block]

# Supply nets, the memories' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set west_lane [[$block findInst u_lane0] getBBox]
set east_lane [[$block findInst u_lane1] getBBox]
set margin [microns [$west_lane xMin]]
set channel_x0 [microns [$west_lane xMax]]
set channel_x1 [microns [$east_lane xMin]]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# Cell rails
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# The top's TopMetal1 straps stay off the lanes, whose tracks between their own
# straps carry the signals from the north and south edges. Obstructions over
# each lane, open at its own straps, hold them off while the grid is built and
# are removed after it.
set tm1_layer [[$block getTech] findLayer TopMetal1]
set tm1_clear [dbu 10.0]
set lane_keepouts {}
set lane_straps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_lane"} continue
  set box [$inst getBBox]
  set transform [$inst getTransform]
  set openings {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $tm1_layer} continue
        set strap [$shape getBox]
        $transform apply $strap
        if {[$inst getName] in {u_lane0 u_lane1}} {
          lappend lane_straps [[[$inst findITerm [$mterm getName]] getNet] getName] [$strap xMin] [$strap xMax]
        }
        lappend openings [list [expr {[$strap xMin] - $tm1_clear}] [expr {[$strap xMax] + $tm1_clear}]]
      }
    }
  }
  set x [$box xMin]
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening x0 x1
    if {$x0 > $x} {
      lappend lane_keepouts [odb::dbObstruction_create $block $tm1_layer $x [$box yMin] $x0 [$box yMax]]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$box xMax]} {
    lappend lane_keepouts [odb::dbObstruction_create $block $tm1_layer $x [$box yMin] [$box xMax] [$box yMax]]
  }
}

# TopMetal1 in the spine in line with every lane strap, of its net and width.
# pdngen keeps them off the lanes' pins; they are joined to them below, so
# that the lanes' straps carry current from the taps into the spine.
foreach {net x0 x1} $lane_straps {
  add_pdn_stripe -grid top -layer TopMetal1 -nets $net -width [microns [expr {$x1 - $x0}]] \
    -pitch $core_width -number_of_straps 1 -offset [microns [expr {($x0 + $x1) / 2}]]
}

# TopMetal1 pairs in the side margins and, in the spine, halfway between any
# two neighbouring straps more than 60 um apart, so that the spine's rails
# reach a strap of either net within about 50 um
set tm1_width 8.0
set tm1_spacing 2.0
set pair_offset [expr {round(($margin - $tm1_width - $tm1_spacing) * 50) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch [expr {$core_width - $margin}] -number_of_straps 2 -offset $pair_offset

set anchors [list [expr {$margin / 2}] [expr {$core_width - $margin / 2}] \
  [expr {($channel_x0 + $channel_x1) / 2}]]
foreach {net x0 x1} $lane_straps {
  lappend anchors [microns [expr {($x0 + $x1) / 2}]]
}
set anchors [lsort -real $anchors]
foreach left [lrange $anchors 0 end-1] right [lrange $anchors 1 end] {
  if {$right - $left <= 60.0} continue
  add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $core_width -number_of_straps 1 \
    -offset [expr {round((($left + $right) / 2 - ($tm1_width + $tm1_spacing) / 2) * 100) / 100.0}]
}

# TopMetal1 in the channel, one wide pair
set channel_width 16.0
set channel_spacing 4.0
add_pdn_stripe -grid top -layer TopMetal1 -width $channel_width -spacing $channel_spacing \
  -pitch $core_width -number_of_straps 1 \
  -offset [expr {round(($channel_x0 + $channel_x1 - $channel_width - $channel_spacing) * 50) / 100.0}]

# TopMetal2 across the die, from the south edge of the core to its north
# edge, where the outermost pairs carry the supply taps
set tm2_width 20.0
set tm2_spacing 5.0
set tm2_pairs 21
set tm2_pitch [expr {floor(($core_height - 2 * $tm2_width - $tm2_spacing) / ($tm2_pairs - 1) * 100) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset [expr {$tm2_width / 2}]

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Lanes: their TopMetal1 straps are their supply pins, joined where the
# TopMetal2 straps cross them
define_pdn_grid -name lanes -macro -cells acl_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Update memories: Metal5 straps across the supply pins, which run upright on
# Metal4, joined to the TopMetal1 straps of the spine above
define_pdn_grid -name memories -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -spacing 2.0 -pitch 50.0 -offset 20.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

foreach keepout $lane_keepouts {
  odb::dbObstruction_destroy $keepout
}

# Bridges from the spine's straps in line with the lanes' straps to the lanes'
# pins, overlapping them by 1 um
set spine_bottom [[[$block findInst u_lane2] getBBox] yMax]
set spine_top [[[$block findInst u_lane0] getBBox] yMin]
set overlap [dbu 1.0]
set bridges 0
foreach {net x0 x1} $lane_straps {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [$shape getTechLayer] ne $tm1_layer} continue
    if {[$shape xMin] != $x0 || [$shape xMax] != $x1} continue
    if {[$shape yMin] < $spine_bottom || [$shape yMax] > $spine_top} continue
    odb::dbSBox_create $swire $tm1_layer $x0 [$shape yMax] $x1 [expr {$spine_top + $overlap}] STRIPE
    odb::dbSBox_create $swire $tm1_layer $x0 [expr {$spine_bottom - $overlap}] $x1 [$shape yMin] STRIPE
    incr bridges 2
  }
}
if {$bridges != 2 * [llength $lane_straps] / 3} {
  fail_stage "pdn: $bridges bridges to [expr {[llength $lane_straps] / 3}] lane straps"
}

# Supply taps: three on each rail's northernmost TopMetal2 strap and three on
# its southernmost, at one sixth, one half and five sixths of the die width.
# They are the design's supply pins and the sources of the IR analysis.
set die [$block getDieArea]
set tap_size 20.0
set tap_layer [[$block getTech] findLayer TopMetal2]
set sources {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] eq $tap_layer && ![$shape isVia]} {
        lappend straps [list [$shape yMin] [$shape yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    set y [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
    foreach share {1 3 5} {
      set x [expr {round([$die dx] * $share / 6.0)}]
      set half [dbu [expr {$tap_size / 2}]]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tap_layer [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
      $pin setPlacementStatus FIRM
      lappend sources $net_name [format {["TopMetal2", %.3f, %.3f]} [microns $x] [microns $y]]
    }
  }
}

set sources_file [open [file join [flow_setting FLOW_RESULTS] power_sources.toml] w]
puts $sources_file "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap {name point} $sources {
    if {$name ne $net_name} continue
    set point
  }]
  puts $sources_file "sources.$net_name = \[[join $points {, }]\]"
}
close $sources_file
