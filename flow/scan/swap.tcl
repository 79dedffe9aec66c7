# Flip-flops to scan flip-flops, in place and under their own names

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# The scan twin has two more pins than the plain flop, so the master can't be
# swapped. Each flop is rebuilt with its name, place, group and connections,
# and its scan enable goes to the enable port. SCD stays open until stitching.
proc scan_swap_flops {enable_port {exclude {}}} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {![dict exists $scan_twins [[$inst getMaster] getName]]} {
            continue
        }
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern [$inst getName]]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
    }
    puts "scan: [llength $flops] flops swapped for scan flops"
    return [llength $flops]
}
