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

# Strips of equal count from west to east, one for each target in turn
set strips {}
set start 0
for {set index 1} {$index <= $segments} {incr index} {
  set end [expr {$index * $total / $segments}]
  lappend strips [lmap entry [lrange $by_x $start [expr {$end - 1}]] {lindex $entry 2}]
  set start $end
}

# A strip whose flops of a tree other than clk are all synchronizer first
# stages would end that tree's run on one. Those flops go to the nearest strip
# that holds another flop of their tree, for as many of its clk flops on the
# side that faces them, so the counts stay equal.
proc top_flops_of {strip tree} {
  set found {}
  foreach flop $strip {
    if {[scan_clock_tree $flop] eq $tree} {
      lappend found $flop
    }
  }
  return $found
}
for {set index 0} {$index < $segments} {incr index} {
  set trees {}
  foreach flop [lindex $strips $index] {
    dict lappend trees [scan_clock_tree $flop] $flop
  }
  dict for {tree members} $trees {
    if {$tree eq "clk" || [lsearch -not -glob [lmap flop $members {$flop getName}] *first*] >= 0} continue
    set donor ""
    foreach offset {-1 1 -2 2 -3 3} {
      set candidate [expr {$index + $offset}]
      if {$candidate < 0 || $candidate >= $segments} continue
      foreach flop [top_flops_of [lindex $strips $candidate] $tree] {
        if {![string match *first* [$flop getName]]} {
          set donor $candidate
        }
      }
      if {$donor ne ""} break
    }
    if {$donor eq ""} {
      fail_stage "scan: the $tree flops of strip $index are all first stages of synchronizers, with no other $tree flop near"
    }
    set clocked [lsort -command {apply {{a b} {expr {[lindex [scan_centre $a] 0] - [lindex [scan_centre $b] 0]}}}} \
      [top_flops_of [lindex $strips $donor] clk]]
    if {$donor > $index} {
      set back [lrange $clocked 0 [expr {[llength $members] - 1}]]
    } else {
      set back [lrange $clocked end-[expr {[llength $members] - 1}] end]
    }
    set mine [lindex $strips $index]
    set theirs [lindex $strips $donor]
    foreach flop $members other $back {
      set mine [lreplace $mine [lsearch -exact $mine $flop] [lsearch -exact $mine $flop] $other]
      set theirs [lreplace $theirs [lsearch -exact $theirs $other] [lsearch -exact $theirs $other] $flop]
    }
    lset strips $index $mine
    lset strips $donor $theirs
    puts "scan: [llength $members] $tree first stages from strip $index to strip $donor, for as many clk flops"
  }
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order_file [open [file join [flow_setting FLOW_RESULTS] scan_chains.tsv] w]
puts $order_file "# segment\tposition\tinstance\tclock_tree\tx_um\ty_um"
set latches 0
set lengths [lrepeat $segments 0]
set strip_index 0

foreach target $targets {
  lassign $target pin_x south segment north
  set strip [lindex $strips $strip_index]
  incr strip_index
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
