# Scan chains stitched by placement, with lockup latches

# The clock tree of a flop: its clock net traced back through buffers,
# inverters and clock gates to a port or to the cell that makes the clock. A
# gated branch is balanced within the tree of its clock, so it needs no lockup.
proc scan_clock_tree {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            set input A
        } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
            set input CLK
        } else {
            break
        }
        if {[string match sg13g2_inv_* $cell]} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return "[$net getName][expr {$inverted ? " inverted" : ""}]"
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within one strip: up its west half and back down its east half, in
# bands of a few rows that alternate direction, so the chain starts and ends
# at the spine edge.
proc scan_strip_order {flops band} {
    set xs {}
    foreach flop $flops {
        lappend xs [lindex [scan_centre $flop] 0]
    }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            set half 0
            set along [expr {$row % 2 ? -$x : $x}]
        } else {
            set half 1
            set row [expr {-$row}]
            set along [expr {$row % 2 ? $x : -$x}]
        }
        lappend keyed [list $half $row $along $flop]
    }
    set ordered {}
    foreach entry [lsort -command scan_compare_keys $keyed] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

proc scan_compare_keys {a b} {
    foreach i {0 1 2} {
        set difference [expr {[lindex $a $i] - [lindex $b $i]}]
        if {$difference != 0} {
            return [expr {$difference < 0 ? -1 : 1}]
        }
    }
    return [string compare [[lindex $a 3] getName] [[lindex $b 3] getName]]
}

# Flops of one clock tree stay together, trees in the order the path meets them
proc scan_group_by_tree {ordered} {
    set trees {}
    foreach flop $ordered {
        dict lappend trees [scan_clock_tree $flop] $flop
    }
    set grouped {}
    dict for {tree members} $trees {
        lappend grouped $tree $members
    }
    return $grouped
}

proc scan_q_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc scan_place_beside {inst neighbour} {
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A negative-level latch on the launching flop's clock holds the data through
# the high phase, so the next tree can capture it however late its edge is.
proc scan_lockup {name data_net flop {out ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    set high [odb::dbNet_create $block "${name}_reset_b"]
    if {$out eq ""} {
        set out [odb::dbNet_create $block "${name}_q"]
    }
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    scan_place_beside $latch $flop
    scan_place_beside $tie $flop
    return $out
}

# The output port's constant driver goes, and the chain drives the port
proc scan_take_output {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set source [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
                set tie [[lindex [$source getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $source
            }
        }
    }
    return $net
}

# An AND with the scan enable between the chain's end and its output port
# holds the port low outside shift, so no at-speed path reaches it
proc scan_gate_output {name chain_end enable_net port_net neighbour} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $enable_net
    [$gate findITerm X] connect $port_net
    scan_place_beside $gate $neighbour
    return $gate
}

proc scan_stitch {segments in_port out_port enable_port order_file {band_rows 4}} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set total [llength $flops]
    if {$total < $segments} {
        error "scan: $total scan flops for $segments segments"
    }

    # Strips of equal count, west to east
    set by_x {}
    foreach flop $flops {
        lappend by_x [list [lindex [scan_centre $flop] 0] [$flop getName] $flop]
    }
    set by_x [lsort -index 0 -integer [lsort -index 1 $by_x]]
    set band [expr {$band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    set report [open $order_file w]
    puts $report "# segment\tposition\tinstance\tclock_tree\tx_um\ty_um"
    set latches 0
    set lengths {}
    set start 0
    for {set segment 0} {$segment < $segments} {incr segment} {
        set end [expr {($segment + 1) * $total / $segments}]
        set strip {}
        foreach entry [lrange $by_x $start [expr {$end - 1}]] {
            lappend strip [lindex $entry 2]
        }
        set start $end
        lappend lengths [llength $strip]

        set previous [[$block findBTerm "$in_port\[$segment\]"] getNet]
        set position 0
        set last ""
        foreach {tree members} [scan_group_by_tree [scan_strip_order $strip $band]] {
            if {$last ne ""} {
                set previous [scan_lockup "scan_lockup_${segment}_$latches" $previous $last]
                incr latches
                puts $report "$segment\t-\tscan_lockup_${segment}_[expr {$latches - 1}]\t-\t-\t-"
            }
            foreach flop $members {
                [$flop findITerm SCD] connect $previous
                set previous [scan_q_net $flop]
                lassign [scan_centre $flop] x y
                puts $report [format "%d\t%d\t%s\t%s\t%.2f\t%.2f" $segment $position [$flop getName] $tree [microns $x] [microns $y]]
                incr position
                set last $flop
            }
        }
        # The last latch drives the output port through the enable gate
        set port [scan_take_output "$out_port\[$segment\]"]
        set chain_end [scan_lockup "scan_lockup_${segment}_$latches" $previous $last]
        scan_gate_output "scan_out_gate_$segment" $chain_end $enable $port $last
        incr latches
        puts $report "$segment\t-\tscan_lockup_${segment}_[expr {$latches - 1}]\t-\t-\t-"
    }
    close $report
    puts "scan: $total flops in $segments segments of [join $lengths { }], $latches lockup latches"
    return $lengths
}
