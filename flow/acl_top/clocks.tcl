# Core clock arrival at the top's registers and inside each lane, at both
# corners. A lane's registers see its clk pin's arrival plus the insertion
# delay of its own tree, which its view gives by the pin's slew.

# Delay of a clock tree arc of the lane view, by the slew at its clk pin
proc lane_insertion {lib kind slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$at < 0} {
    error "clocks: no $kind clock tree path in $lib"
  }
  regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]+)"} $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Early and late rising arrival of the core clock at a pin in one scene
proc clock_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
  return [list $early $late]
}

# Early, mean and late arrival of the core clock at the top's registers and
# inside each lane, in one scene
proc core_clock_arrivals {scene corner} {
  set lane_lib [lsearch -inline $::top_libs($corner) *acl_lane*]
  set registers {}
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend registers {*}[clock_arrival $scene $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set found [dict create top [list [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers]]]
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set pin [get_pins $lane/clk]
    lassign [clock_arrival $scene $pin] early late
    with_output_to_variable text {report_slews -scene $scene $pin}
    regexp {\^ ([\d.]+):([\d.]+)} $text -> slew_early slew_late
    set early [expr {$early + [lane_insertion $lane_lib min $slew_early]}]
    set late [expr {$late + [lane_insertion $lane_lib max $slew_late]}]
    dict set found $lane [list $early [expr {($early + $late) / 2}] $late]
  }
  return $found
}

proc report_core_clock {file} {
  set report [open $file w]
  puts $report [format "%-12s %-8s %8s %8s %8s" scene part early mean late]
  foreach corner $::top_corners {
    set scene func_$corner
    set means {}
    dict for {part times} [core_clock_arrivals $scene $corner] {
      puts $report [format "%-12s %-8s %8.3f %8.3f %8.3f" $scene $part {*}$times]
      lappend means [lindex $times 1]
    }
    puts $report [format "%-12s skew across partitions, mean to mean: %.3f ns" $scene \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  }
  close $report
}
