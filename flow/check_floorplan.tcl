# Placed lane against its floorplan and scan targets

set flow_dir [file normalize [file dirname [info script]]]
source [file join $flow_dir common design.tcl]

read_libraries
read_db [flow_setting FLOW_INPUT]
set block [ord::get_db_block]

set passed 0
set failed 0
proc verdict {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

proc area_um2 {box} {
    return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio - 1.5) <= 0.015}] outline [format "core %.2f x %.2f um, %.3f:1 (1.5:1)" \
    [microns [$core dx]] [microns [$core dy]] $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set plain_flops {}
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_sdfrbp* $name]} {
        lappend flops $inst
    } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfbbp)_} $name]} {
        lappend plain_flops [$inst getName]
    } elseif {$name eq "sg13g2_slgcp_1"} {
        incr clock_gates
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / [area_um2 $core]}]
verdict [expr {$utilization >= 50.0 && $utilization <= 56.0}] utilization \
    [format "%.1f%% of the core, cells %.0f um2 and macros %.0f um2 (52%% planned, 50 to 56 allowed)" \
    $utilization $cell_area $macro_area]

# SRAM stack: against the north edge, rule ways then descriptor and state,
# each pair facing its channel with the pin edges
set expected {
    *rule0* RM_IHPSG13_1P_256x64_c2_bm_bist R0
    *rule1* RM_IHPSG13_1P_256x64_c2_bm_bist MX
    *desc*  RM_IHPSG13_1P_64x64_c2_bm_bist  R0
    *state* RM_IHPSG13_1P_64x64_c2_bm_bist  MX
}
verdict [expr {[llength $macros] == 4}] macros "[llength $macros] macros (4)"
set stack {}
foreach {pattern master orientation} $expected {
    set found [lsearch -all -inline -glob [lmap m $macros {$m getName}] $pattern]
    if {[llength $found] != 1} {
        verdict 0 "macro $pattern" "[llength $found] instances"
        continue
    }
    set inst [$block findInst [lindex $found 0]]
    lappend stack $inst
    verdict [expr {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orientation}] \
        "macro [$inst getName]" "[[$inst getMaster] getName] [$inst getOrient] (wanted $master $orientation)"
}
if {[llength $stack] == 4} {
    lassign $stack rule0 rule1 desc state
    verdict [expr {[[$rule0 getBBox] yMax] == [$core yMax]}] "stack edge" \
        "way 0 top at [microns [[$rule0 getBBox] yMax]] um, core top at [microns [$core yMax]] um"
    set ordered 1
    foreach {upper lower} [list $rule0 $rule1 $rule1 $desc $desc $state] {
        if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
            set ordered 0
        }
    }
    verdict $ordered "stack order" "way 0, way 1, descriptor, state from north to south, apart"
    set channels {}
    foreach {upper lower} [list $rule0 $rule1 $desc $state] {
        lappend channels [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    }
    verdict [expr {[lindex $channels 0] >= 40 && [lindex $channels 1] >= 40}] channels \
        "pin channels of [join $channels { and }] um (40 at least)"
}

# Read registers in the bands along the SRAMs' pin edges
set regions 0
set outside {}
foreach region [$block getRegions] {
    incr regions
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set c [$inst getBBox]
            set inside 0
            foreach box $boxes {
                if {[$c xMin] >= [$box xMin] && [$c xMax] <= [$box xMax] &&
                    [$c yMin] >= [$box yMin] && [$c yMax] <= [$box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend outside [$inst getName]
            }
        }
    }
}
verdict [expr {$regions == 4 && [llength $outside] == 0}] "read registers" \
    "$regions bands at the SRAM pins, [llength $outside] registers outside their band [lrange $outside 0 2]"

# Keep-outs: no row and no cell within 5 um of an SRAM
set halo [dbu 5.0]
set intrusions {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            lappend intrusions "row [$row getName] near [$macro getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set c [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$c xMin] < [$box xMax] + $halo && [$c xMax] > [$box xMin] - $halo &&
            [$c yMin] < [$box yMax] + $halo && [$c yMax] > [$box yMin] - $halo} {
            lappend intrusions "[$inst getName] near [$macro getName]"
        }
    }
}
verdict [expr {[llength $intrusions] == 0}] keep-outs \
    "[llength $intrusions] rows or cells within 5 um of an SRAM [lrange $intrusions 0 2]"

# Ports: signals on the spine edge below Metal5, supplies on TopMetal1
set off_edge {}
set high_pins {}
set supply_width [dict create VDD 0.0 VSS 0.0]
set other_supply_pins {}
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "TopMetal1"} {
                    lappend other_supply_pins "[$net getName] $layer"
                } elseif {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
                    dict set supply_width [$net getName] [expr {[dict get $supply_width [$net getName]] + [microns [$box getDX]]}]
                }
                continue
            }
            if {[$box yMin] != [$die yMin]} {
                lappend off_edge [$bterm getName]
            }
            if {[lsearch $layer_order $layer] > [lsearch $layer_order Metal5]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $off_edge] == 0}] "pin side" \
    "[llength $off_edge] signal pins off the south (spine) edge [lrange $off_edge 0 4]"
verdict [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] signal pins above Metal5"
foreach net {VDD VSS} {
    verdict [expr {[dict get $supply_width $net] >= 60.0}] "supply $net" \
        [format "%.0f um of TopMetal1 pins over the full lane height (60 at least)" [dict get $supply_width $net]]
}
verdict [expr {[llength $other_supply_pins] == 0}] "supply pin layer" \
    "[llength $other_supply_pins] supply pins off TopMetal1 [lrange [lsort -unique $other_supply_pins] 0 3]"

# Routing layers of the flow: signals at or below Metal5
set settings {}
foreach script [glob [file join $flow_dir acl_lane *.tcl]] {
    set file [open $script r]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
            lappend settings [file tail $script] $high
        }
    }
    close $file
}
set too_high {}
foreach {script high} $settings {
    if {[lsearch $layer_order $high] > [lsearch $layer_order Metal5]} {
        lappend too_high "$script:$high"
    }
}
verdict [expr {[llength $settings] > 0 && [llength $too_high] == 0}] "routing layers" \
    "[expr {[llength $settings] / 2}] settings, top signal layers [lsort -unique [dict values $settings]] (Metal5 at most) $too_high"

# Scan flops and clock gates before timing
verdict [expr {[llength $plain_flops] == 0 && [llength $flops] > 0}] "scan flops" \
    "[llength $flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"
set netlist [open [flow_setting FLOW_NETLIST] r]
set synthesized [regexp -all {\msg13g2_slgcp_1\s} [read $netlist]]
close $netlist
verdict [expr {$clock_gates == $synthesized}] "clock gates" "$clock_gates placed, $synthesized synthesized"

# Scan chains: traced through the database from each scan input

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

puts "$passed passed, $failed failed"
if {$failed > 0} {
    error "floorplan check: $failed failed"
}
