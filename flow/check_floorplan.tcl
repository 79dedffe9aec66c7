# Placed lane against its floorplan and scan targets

set flow_dir [file normalize [file dirname [info script]]]
source [file join $flow_dir common design.tcl]
source [file join $flow_dir common checks.tcl]

read_libraries
read_db [flow_setting FLOW_INPUT]
set block [ord::get_db_block]

set passed 0
set failed 0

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

# Scan chains, traced through the database from each scan input
source [file join $flow_dir scan chains.tcl]

puts "$passed passed, $failed failed"
if {$failed > 0} {
    error "floorplan check: $failed failed"
}
