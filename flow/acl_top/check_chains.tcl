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

# Clock port behind a flop's clock pin, through the tree's buffers,
# inverters and clock gates
proc chain_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
        set next [[[$iterm getInst] findITerm CLK] getNet]
      }
    }
    if {$next eq ""} {
      return [$net getName]
    }
    set net $next
  }
}

set block [ord::get_db_block]
set chain_lengths {}
set chained 0
set first_clocks {}
for {set segment 0} {$segment < 16} {incr segment} {
  set net [[$block findBTerm "scan_in\[$segment\]"] getNet]
  set expected "u_lane[expr {$segment / 4}]/scan_in\[[expr {$segment % 4}]\]"
  set flops 0
  set last_flop ""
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
      if {$flops == 0} {
        lappend first_clocks [chain_clock $inst]
      }
      incr flops
      set last_flop [$inst getName]
    } elseif {[string match *first* $last_flop]} {
      # A synchronizer's first stage must feed nothing but its second
      fail_stage "scan chain $segment: the synchronizer stage $last_flop feeds the lockup latch [$inst getName]"
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lengths $flops
  incr chained $flops
}
puts "scan: top segments of [join $chain_lengths { }] flops, each into its lane"

# Every scan flop of the top on a segment, and each test input into a clk flop
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  fail_stage "scan: $chained of the top's $scan_flops scan flops on the segments"
}
set off_clk [lsearch -all -not -exact $first_clocks clk]
if {[llength $off_clk] > 0} {
  fail_stage "scan: segments $off_clk start on a flop of another clock than clk ([lsort -unique $first_clocks])"
}
puts "scan: all $scan_flops scan flops of the top on the segments, each segment starting on clk"
