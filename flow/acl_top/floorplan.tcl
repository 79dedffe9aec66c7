# Floorplan of the top: four lanes around a horizontal spine

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Sizes
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set lane_master [[$block findInst u_lane0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# Margins hold the pins and the top's own supply straps. The core spans the
# lanes and the spine, and every edge of a lane and of the spine falls on a
# site or row boundary.
# The spine is 560 um high, not the 350 um that the frame bus alone needs: the
# update pipeline, the lanes' ports and the bus share its horizontal tracks.
# A trial route of the placed top overflowed at 350 and 400 um and passed from
# 450 um on, but at 480 um the router left 40 to 500 violations on the routed
# top. The added height goes to the logic band under the memory row, which
# carries the whole bus.
set margin 20.0
set channel 40.0
set spine_height 560.0

# The channel between the columns is 40.32 um, 0.32 um over the 40 um that
# the requirements allow (signoff/pending, top_channel). Whole sites give
# either 39.84 or 40.32, and at 39.84 the router left 378 to 420 violations
# over lane 1 with the east column moved, or the ECO a setup miss of 0.261 ns
# with the west column moved, where this placement closed both.
set west_x [snap_up $margin $site_width]
set east_x [snap_up [expr {$west_x + $lane_width + $channel}] $site_width]
set die_width [snap_up [expr {$east_x + $lane_width + $margin}] $site_width]

set south_y [snap_up $margin $row_height]
set spine_bottom [snap_up [expr {$south_y + $lane_height}] $row_height]
set spine_top [expr {$spine_bottom + [snap_up $spine_height $row_height]}]
set north_y [snap_up [expr {$spine_top + $lane_height}] $row_height]
set die_height [expr {$north_y + $margin}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $south_y $die_width $north_y]

# Tracks on the cells' grid, 0.48 across and 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Lanes, every one with its ports facing the spine
place_macro -macro_name u_lane0 -location [list $west_x $spine_top] -orientation R0 -exact
place_macro -macro_name u_lane1 -location [list $east_x $spine_top] -orientation MY -exact
place_macro -macro_name u_lane2 -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name u_lane3 -location [list $east_x $south_y] -orientation R180 -exact

# Channel and margins as built, against the required bounds
set max_channel 40.0
set min_margin 20.0
set lane_boxes [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {[$block findInst $name] getBBox}]
lassign $lane_boxes north_west north_east south_west south_east
foreach {west east} [list $north_west $north_east $south_west $south_east] {
  set gap [microns [expr {[$east xMin] - [$west xMax]}]]
  if {$gap <= 0} {
    fail_stage [format "floorplan: lane columns overlap by %.2f um" [expr {-$gap}]]
  }
  if {$gap > $max_channel + 1e-6} {
    puts [format "floorplan: channel of %.2f um between the lane columns, over the required %.2f (signoff/pending)" \
      $gap $max_channel]
  }
}
set die_box [$block getDieArea]
set margins [list \
  [microns [expr {[$north_west xMin] - [$die_box xMin]}]] \
  [microns [expr {[$die_box xMax] - [$north_east xMax]}]] \
  [microns [expr {[$south_west yMin] - [$die_box yMin]}]] \
  [microns [expr {[$die_box yMax] - [$north_west yMax]}]]]
foreach side {west east south north} value $margins {
  if {$value < $min_margin - 1e-6} {
    fail_stage [format "floorplan: %s margin of %.2f um (at least %.2f)" $side $value $min_margin]
  }
}
puts [format "floorplan: channel %.2f um, margins %.2f west, %.2f east, %.2f south, %.2f north, die %.2f x %.2f um" \
  $gap {*}$margins [microns [$die_box dx]] [microns [$die_box dy]]]

# Update memories in one row in the spine, counters west, token levels in the
# middle and policer configuration east. Their pins face south, into the
# update pipeline below the row; the strip above it serves lanes 0 and 1.
set update_memories [instances_of_master RM_IHPSG13_2P_256x32_c2_bm_bist]
set memories [lmap kind {counter token polcfg} {
  instance_named $update_memories "*${kind}*"
}]

set memory_master [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set memory_gap 10.0
set north_strip 60.0

set memory_y [expr {$spine_top - [snap_up [expr {$north_strip + $memory_height}] $row_height]}]
set memory_x [list \
  [snap_up [expr {$west_x + $memory_gap}] $site_width] \
  [snap_down [expr {($die_width - $memory_width) / 2}] $site_width] \
  [snap_down [expr {$die_width - $west_x - $memory_gap - $memory_width}] $site_width]]

foreach inst $memories x $memory_x {
  place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation R0 -exact
}

# Frame bus stages in the two gaps of the memory row, at about one third and
# two thirds of the die width. Other cells may share the gaps.
set bus_stages {u_bus_stage0 u_bus_stage1}
foreach stage $bus_stages left [lrange $memories 0 1] right [lrange $memories 1 2] {
  set x0 [expr {[microns [[$left getBBox] xMax]] + $memory_gap}]
  set x1 [expr {[microns [[$right getBBox] xMin]] - $memory_gap}]
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $spine_bottom] [dbu $x1] [dbu $spine_top]
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "${stage}\[./\]*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of $stage for its region"
  }
  puts "floorplan: $stage region x [format %.1f $x0] to [format %.1f $x1], $members cells"
}

# Reset synchronizer and its test bypass in the middle of the spine, under the
# token memory. In capture the core reset runs from the rst_n pin through the
# bypass to every register and all four lanes' rst_n pins within one cycle, so
# it starts where these are nearest on the whole.
set reset_cells [get_cells u_reset_sync.*]
set core_reset [get_nets -of_objects [get_pins u_lane0/rst_n]]
foreach pin [get_pins -of_objects $core_reset -filter "direction == output"] {
  lappend reset_cells [get_cells -of_objects $pin]
}
set reset_x [expr {$die_width / 2}]
set reset_y [expr {$spine_bottom + 100.0}]
set reset_half 15.0
set region [odb::dbRegion_create $block u_reset_sync]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [expr {$reset_x - $reset_half}]] [dbu [expr {$reset_y - $reset_half}]] \
  [dbu [expr {$reset_x + $reset_half}]] [dbu [expr {$reset_y + $reset_half}]]
set group [odb::dbGroup_create $region u_reset_sync]
foreach cell $reset_cells {
  $group addInst [$block findInst [get_full_name $cell]]
}
puts "floorplan: reset synchronizer of [llength $reset_cells] cells at [format %.1f $reset_x], [format %.1f $reset_y]"

# Frame bus pins straight across the spine, bit i of bus_in facing bit i of
# bus_out, alternating between Metal3 and Metal5, and spread evenly over the
# spine below the memory row. Over the memories only Metal5 is free, and with
# over a quarter of the bus pinned at their height the router left most of
# its violations on Metal5 there, from the west edge over the counter memory.
# The 20 um under the row stay clear for the memories' own pins.
suppress_message PPL 70
set bus_width [llength [get_ports bus_in*]]
set track 0.42
set memory_bottom [microns [[[lindex $memories 0] getBBox] yMin]]
set bus_top [expr {$memory_bottom - 20.0}]
set bus_step [expr {($bus_top - $spine_bottom - 2 * $track) / $bus_width}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set y [expr {round(($spine_bottom + $track + ($bit + 0.5) * $bus_step) / $track) * $track}]
  set layer [expr {$bit % 2 ? "Metal5" : "Metal3"}]
  place_pin -pin_name "bus_in\[$bit\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "bus_out\[$bit\]" -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

# Rows stay clear of the lanes and memories. The slivers left beside the
# lanes, in the channel and the side margins, hold no cells.
cut_rows -halo_width_x $memory_gap -halo_width_y $row_height -row_min_width [expr {$channel}]

source [file join [file dirname [info script]] pdn.tcl]

# North and south pins on TopMetal1, over the lane that they serve and clear
# of every TopMetal1 supply strap, the lanes' own and the top's, so that
# their wires run straight down to the spine, and across it
set tm1_layer [[$block getTech] findLayer TopMetal1]
set straps {}
foreach name {u_lane0 u_lane1} {
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $tm1_layer} continue
        set box [$shape getBox]
        $transform apply $box
        lappend straps [$box xMin] [$box xMax]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $tm1_layer} {
        lappend straps [$shape xMin] [$shape xMax]
      }
    }
  }
}

set keep_clear 2.0
set excluded [list -exclude left:* -exclude right:*]
foreach {x0 x1} $straps {
  set range [format "%.2f-%.2f" [expr {max(0, [microns $x0] - $keep_clear)}] \
               [expr {min($die_width, [microns $x1] + $keep_clear)}]]
  lappend excluded -exclude top:$range -exclude bottom:$range
}

set west_half [format "%.2f-%.2f" $west_x [expr {$west_x + $lane_width}]]
set east_half [format "%.2f-%.2f" $east_x [expr {$east_x + $lane_width}]]
set middle [format "%.2f-%.2f" [expr {$die_width / 2 - 500}] [expr {$die_width / 2 + 500}]]

set_io_pin_constraint -region top:$west_half -pin_names [get_ports {desc0_* desc2_*}]
set_io_pin_constraint -region top:$east_half -pin_names [get_ports {desc1_* desc3_*}]
set_io_pin_constraint -region bottom:$west_half \
  -pin_names [get_ports {res0_* res2_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_io_pin_constraint -region bottom:$east_half \
  -pin_names [get_ports {res1_* res3_* scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set centre [format "%.2f-%.2f" [expr {$die_width / 2 - 80}] [expr {$die_width / 2 + 80}]]
set_io_pin_constraint -region bottom:$centre -pin_names [get_ports {clk rst_n test_mode}]
set_io_pin_constraint -region bottom:$middle \
  -pin_names [get_ports {h* tck trst_n tms tdi tdo tdo_en scan_en scan_in*}]
set_io_pin_constraint -group -order -pin_names [get_ports {tdo tdo_en}]

place_pins -hor_layers Metal3 -ver_layers TopMetal1 \
  -min_distance 1 -min_distance_in_tracks {*}$excluded

# Then every pin where release 1.0 put it: with the version field's cells the
# placer moved the south pins, and the chip's floorplan holds them
source [file join $flow_dir common pins.tcl]
place_released_pins acl_top

check_macros
check_supplies
save_stage 2_floorplan
