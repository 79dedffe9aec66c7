# Lane scan chains traced through the database: every scan flop in exactly
# one of the four chains, balance, lockup latches, output gates and the order
# file. The caller gives verdict, flops (the scan flops) and FLOW_CHAINS.

# Root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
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

# The scan data pins and latches that a net feeds, behind the buffers, delay
# cells and pairs of inverters that repair puts in
proc next_scan_cell {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set cell [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $cell]) || ($pin eq "D" && $cell eq "sg13g2_dllrq_1")} {
            if {!$inverted} {
                lappend loads $iterm
            }
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
            set output [[[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]] getNet]
            set flip [expr {[string match sg13g2_inv_* $cell] ? !$inverted : $inverted}]
            lappend loads {*}[next_scan_cell $output $flip]
        }
    }
    return $loads
}

# The input port that drives a net, behind buffers and pairs of inverters
proc driving_port {net} {
    set inverted 0
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [expr {$inverted ? "" : [[lindex $bterms 0] getName]}]
        }
        set next ""
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
                set next [[[$iterm getInst] findITerm A] getNet]
                set inverted [expr {[string match sg13g2_inv_* $cell] ? !$inverted : $inverted}]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
}

# The ports that a net drives, behind buffers, pairs of inverters and the
# AND with scan_en that gates each scan output
proc driven_ports {net {inverted 0}} {
    set ports {}
    if {!$inverted} {
        set ports [lmap b [$net getBTerms] {$b getName}]
    }
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_and2_* $cell] &&
            [driving_port [[[$iterm getInst] findITerm B] getNet]] eq "scan_en"} {
            incr ::gated
            lappend ports {*}[driven_ports [[[$iterm getInst] findITerm X] getNet] $inverted]
        } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
            set output [[[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]] getNet]
            set flip [expr {[string match sg13g2_inv_* $cell] ? !$inverted : $inverted}]
            lappend ports {*}[driven_ports $output $flip]
        }
    }
    return $ports
}

proc trace_segment {segment} {
    global traced
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$segment\]"] getNet]
    set flops 0
    set latches 0
    set trees_without_latch 0
    set last_clock ""
    set steps 0
    while {1} {
        set loads [next_scan_cell $net]
        if {[llength $loads] != 1} {
            return [list error "[llength $loads] scan loads on [$net getName]"]
        }
        set inst [[lindex $loads 0] getInst]
        set clock [clock_root [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_dllrq_1" ? "GATE_N" : "CLK"}]] getNet]]
        if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
            incr latches
            set last_clock ""
            set net [[$inst findITerm Q] getNet]
            set outputs [driven_ports $net]
            if {[llength $outputs] > 0} {
                if {[llength $outputs] != 1 || [lindex $outputs 0] ne "scan_out\[$segment\]"} {
                    return [list error "segment $segment ends on [join $outputs]"]
                }
                return [list $flops $latches $trees_without_latch]
            }
            continue
        }
        if {$last_clock ne "" && $clock ne $last_clock} {
            incr trees_without_latch
        }
        set last_clock $clock
        lappend traced($segment) [$inst getName]
        incr flops
        set net [[$inst findITerm Q] getNet]
        if {[incr steps] > 1000000} {
            return [list error "segment $segment loops"]
        }
    }
}

set lengths {}
set chained 0
set gated 0
foreach segment {0 1 2 3} {
    set result [trace_segment $segment]
    if {[lindex $result 0] eq "error"} {
        verdict 0 "chain $segment" [lindex $result 1]
        continue
    }
    lassign $result count latches unlatched
    lappend lengths $count
    incr chained $count
    verdict [expr {$unlatched == 0 && $latches >= 1}] "chain $segment" \
        "$count flops, $latches lockup latches, $unlatched clock changes without one"
}
verdict [expr {$gated == 4}] "scan_out gates" "$gated of 4 scan outputs behind an AND with scan_en"
verdict [expr {$chained == [llength $flops]}] "chain cover" "$chained of [llength $flops] scan flops in the chains"
if {[llength $lengths] == 4} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    verdict [expr {$longest - $shortest <= 1 && $longest <= 1.02 * $shortest}] "chain balance" \
        "segments of [join $lengths { }] flops (equal to one)"
}

# Hand-off order against the database, flop by flop
set order_file [flow_setting FLOW_CHAINS]
set listed 0
set mismatches 0
if {[file exists $order_file]} {
    set file [open $order_file r]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\d+)\t(\d+)\t(\S+)\t} $line -> segment position name]} {
            incr listed
            if {![info exists traced($segment)] || [lindex $traced($segment) $position] ne $name} {
                incr mismatches
            }
        }
    }
    close $file
}
verdict [expr {$listed == $chained && $mismatches == 0}] "chain order file" \
    "$listed flops listed in [file tail $order_file], $mismatches off the traced order"

