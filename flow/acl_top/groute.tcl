# Global route of the placed top, and its congestion in the spine

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0

set congestion_file [file join $reports 5_groute.congestion.rpt]
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
report_stage [file join $reports 5_groute]
report_scenes [file join $reports 5_groute]
report_wire_length -net * -global_route -summary > [file join $reports 5_groute.wires.rpt]

# Overflow by part of the die: the spine lies between the lanes' rows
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
set summary [open [file join $reports 5_groute.parts] w]
foreach part {spine channel lanes} {
  foreach direction {Horizontal Vertical} {
    set count [expr {[info exists cells($part,$direction)] ? $cells($part,$direction) : 0}]
    set excess [expr {[info exists overflow($part,$direction)] ? $overflow($part,$direction) : 0}]
    puts $summary [format "%-8s %-10s %6d routing cells over, %7d tracks" $part $direction $count $excess]
  }
}
close $summary
run_hooks 5_groute
