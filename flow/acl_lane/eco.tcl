# ECO on the routed lane: the last setup, hold and slew misses, repaired on
# extracted wires and routed again where cells changed

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

set block [ord::get_db_block]
set reports [flow_setting FLOW_REPORTS]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The routed stage's own extraction: extracting here would drop the router's
# patches from the saved result
read_wires [flow_setting ECO_SPEF]
report_stage [file join $reports 8_eco_before]

# Every cell as it stands, to find what the repairs change
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [cell_states]

# Standing cells are locked while the new and resized ones find room
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05

# A hold buffer can drive a long wire into an SRAM pin past its slew limit
repair_design
repair_timing -hold -hold_margin 0.05
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" &&
        [dict exists $before [$inst getName]] &&
        [[$inst getMaster] getName] eq [lindex [dict get $before [$inst getName]] 0]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose cells are new, resized or moved are routed again
set changed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc [file join $reports 8_eco.drc.rpt] -verbose 1

# Rerouted long nets can break the antenna rules again
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc [file join $reports 8_eco.drc.rpt] -verbose 1
}
check_antennas -report_file [file join $reports 8_eco.antennas.rpt]

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

check_supplies
save_stage 8_eco

extract_wires [file join [flow_setting FLOW_RESULTS] 8_eco.spef]
report_stage [file join $reports 8_eco]
run_hooks 8_eco
