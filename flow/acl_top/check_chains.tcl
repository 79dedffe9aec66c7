# Every chain from scan_in[k] through its top segment into lane k/4, traced
# through the buffers, inverters and delay cells that repair may have put on it

proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq_* $master])
          || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master]} {
        set out [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set chain_lengths {}
for {set segment 0} {$segment < 16} {incr segment} {
  set net [[$block findBTerm "scan_in\[$segment\]"] getNet]
  set expected "u_lane[expr {$segment / 4}]/scan_in\[[expr {$segment % 4}]\]"
  set flops 0
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set loads [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
      }]
      fail_stage "scan chain $segment: [llength $next] scan inputs after [$net getName], which has $loads"
    }
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      set reached "[$inst getName]/[[[lindex $next 0] getMTerm] getName]"
      if {$reached ne $expected} {
        fail_stage "scan chain $segment reaches $reached, not $expected"
      }
      break
    }
    if {![string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
      incr flops
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lengths $flops
}
puts "scan: top segments of [join $chain_lengths { }] flops, each into its lane"
