# Top scan segments, stitched by placement into the lanes' chains
#
# Chain k runs from scan_in[k] through top segment k into scan_in[k mod 4] of
# lane k/4, whose own segment drives scan_out[k]. The top's scan flops are cut
# into sixteen strips of equal count from west to east, and each strip goes to
# the segment whose lane pin lies nearest to it.

set block [ord::get_db_block]
set segments 16
set lane_segments 4

# Scan flops of the top, the TAP's own excepted
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]
if {$total < $segments} {
  fail_stage "scan: $total scan flops for $segments segments"
}

# Segments in the west-to-east order of their lane pins; a north lane's pin
# comes before the south lane's at the same place
set targets {}
for {set segment 0} {$segment < $segments} {incr segment} {
  set lane [$block findInst "u_lane[expr {$segment / $lane_segments}]"]
  set pin [$lane findITerm "scan_in\[[expr {$segment % $lane_segments}]\]"]
  set box [$pin getBBox]
  set north [expr {[[$lane getBBox] yMin] > [[$block getCoreArea] yCenter]}]
  lappend targets [list [$box xCenter] [expr {!$north}] $segment $north]
}
set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]

set by_x {}
foreach flop $flops {
  lappend by_x [list [lindex [scan_centre $flop] 0] [$flop getName] $flop]
}
set by_x [lsort -integer -index 0 [lsort -index 1 $by_x]]

# Bands of four rows, in serpentine order towards the lane's edge of the spine
proc top_strip_order {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    set row [expr {$upward ? $y / $band : -($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$flop getName] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lindex $entry 3
  }]
}

# A synchronizer's first stage never feeds a lockup latch or the lane: the
# last flop of the group that is no first stage moves to the end. First
# stages can stand together there, as the hclk group's do.
proc top_away_from_end {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first* [[lindex $members $index] getName]]} break
  }
  if {$index < 0 || $index == [llength $members] - 1} {
    return $members
  }
  return [concat [lreplace $members $index $index] [list [lindex $members $index]]]
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order_file [open [file join [flow_setting FLOW_RESULTS] scan_chains.tsv] w]
puts $order_file "# segment\tposition\tinstance\tclock_tree\tx_um\ty_um"
set latches 0
set lengths [lrepeat $segments 0]
set start 0
set strip_index 0

foreach target $targets {
  lassign $target pin_x south segment north
  incr strip_index
  set end [expr {$strip_index * $total / $segments}]
  set strip [lmap entry [lrange $by_x $start [expr {$end - 1}]] {lindex $entry 2}]
  set start $end
  lset lengths $segment [llength $strip]

  set scan_in [[$block findBTerm "scan_in\[$segment\]"] getNet]
  set lane [$block findInst "u_lane[expr {$segment / $lane_segments}]"]
  set lane_pin [$lane findITerm "scan_in\[[expr {$segment % $lane_segments}]\]"]
  $lane_pin disconnect

  # The core clock's flops lead, so the test input is timed against clk in
  # every mode and never falls under a crossing's bound into hclk or tck
  set groups [scan_group_by_tree [top_strip_order $strip $band $north]]
  set lead [lsearch -exact [dict keys $groups] clk]
  if {$lead < 0} {
    fail_stage "scan: segment $segment has no flop on clk to start on"
  }
  set groups [dict merge [dict create clk [dict get $groups clk]] $groups]

  set previous $scan_in
  set position 0
  set last ""
  foreach {tree members} $groups {
    if {$last ne ""} {
      set previous [scan_lockup "scan_lockup_${segment}_$latches" $previous $last]
      puts $order_file "$segment\t-\tscan_lockup_${segment}_$latches\t-\t-\t-"
      incr latches
    }
    foreach flop [top_away_from_end $members] {
      [$flop findITerm SCD] connect $previous
      set previous [scan_q_net $flop]
      lassign [scan_centre $flop] x y
      puts $order_file [format "%d\t%d\t%s\t%s\t%.2f\t%.2f" $segment $position [$flop getName] $tree \
        [microns $x] [microns $y]]
      incr position
      set last $flop
    }
  }

  # The segment ends in a latch on its last flop's clock, and the lane's
  # tree captures it
  set into_lane [odb::dbNet_create $block "scan_lane_in_$segment"]
  scan_lockup "scan_lockup_${segment}_$latches" $previous $last $into_lane
  $lane_pin connect $into_lane
  puts $order_file "$segment\t-\tscan_lockup_${segment}_$latches\t-\t-\t-"
  incr latches
}
close $order_file

puts "scan: $total top flops in $segments segments of [join $lengths { }], $latches lockup latches"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail_stage "scan: top segments differ by more than one flop"
}
