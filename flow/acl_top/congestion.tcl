# Overflow of a global route by part of the die: the spine lies between the
# lanes' rows and the channel between their columns

proc report_congestion_parts {congestion_file summary_file} {
  set block [ord::get_db_block]
  set spine_bottom [microns [[[$block findInst u_lane2] getBBox] yMax]]
  set spine_top [microns [[[$block findInst u_lane0] getBBox] yMin]]
  set channel_x0 [microns [[[$block findInst u_lane0] getBBox] xMax]]
  set channel_x1 [microns [[[$block findInst u_lane1] getBBox] xMin]]
  array set cells {}
  array set overflow {}
  set report [open $congestion_file]
  while {[gets $report line] >= 0} {
    if {[regexp {violation type: (\w+)} $line -> direction]} continue
    if {[regexp {congestion:(\d+)} $line -> excess]} continue
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$y > $spine_bottom && $y < $spine_top} {
        set part spine
      } elseif {$x > $channel_x0 && $x < $channel_x1} {
        set part channel
      } else {
        set part lanes
      }
      incr cells($part,$direction)
      incr overflow($part,$direction) $excess
    }
  }
  close $report
  set summary [open $summary_file w]
  foreach part {spine channel lanes} {
    foreach direction {Horizontal Vertical} {
      set count [expr {[info exists cells($part,$direction)] ? $cells($part,$direction) : 0}]
      set excess [expr {[info exists overflow($part,$direction)] ? $overflow($part,$direction) : 0}]
      puts $summary [format "%-8s %-10s %6d routing cells over, %7d tracks" $part $direction $count $excess]
    }
  }
  close $summary
}
