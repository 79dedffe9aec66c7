# Libraries, design and constraints of the top

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir common design.tcl]
source [file join $flow_dir common checks.tcl]

# Corners: slow alone, and fast too where FLOW_FAST_LIBS names its views
set ::top_corners slow
set ::top_libs(slow) [flow_setting FLOW_LIBS]
if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
    lappend ::top_corners fast
    set ::top_libs(fast) $::env(FLOW_FAST_LIBS)
}

foreach lef [flow_setting FLOW_LEFS] {
    read_lef $lef
}
# Every corner's views are read alike. Each scene below then names its own
# corner's, which is what it takes delays from.
foreach corner $::top_corners {
    foreach lib $::top_libs($corner) {
        read_liberty $lib
    }
}

if {[info exists ::env(FLOW_INPUT)] && [string match *.odb $::env(FLOW_INPUT)]} {
    read_db $::env(FLOW_INPUT)
} else {
    read_verilog [flow_setting FLOW_NETLIST]
    link_design acl_top
}

# Behind the clock tree the port budgets count from the tree's mean arrival
# and the clocks are propagated, as the SDC does once this is set
if {[info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE)} {
    set ::clock_tree_built 1
}

# Modes and scenes. One SDC at one corner is read plainly. Otherwise every SDC
# is a mode named after its file, timed in a scene of its own at each corner,
# so that each scene takes its own corner's delays.
proc read_top_constraints {} {
    set sdcs [flow_setting FLOW_SDC]
    if {[llength $sdcs] == 1 && [llength $::top_corners] == 1} {
        read_constraints
        return
    }
    if {![info exists ::top_scenes]} {
        set ::top_scenes {}
        foreach sdc $sdcs {
            set mode [file rootname [file tail $sdc]]
            set_mode $mode
            foreach corner $::top_corners {
                define_scene ${mode}_$corner -mode $mode -liberty $::top_libs($corner)
                lappend ::top_scenes ${mode}_$corner
            }
        }
    }
    foreach sdc $sdcs {
        read_sdc -mode [file rootname [file tail $sdc]] $sdc
    }
    source [file join [flow_setting PLATFORM_DIR] setRC.tcl]
}

read_top_constraints

# Every mode holds test_mode and scan_en by case analysis, and repair passes
# over ports under case analysis, so their nets would get no buffer trees. They
# are freed in every mode for repair_design, and the constraints read again.
proc repair_design_with_test_ports {args} {
    set test_ports [get_ports {test_mode scan_en}]
    foreach sdc [flow_setting FLOW_SDC] {
        set_mode [file rootname [file tail $sdc]]
        unset_case_analysis $test_ports
    }
    repair_design {*}$args
    read_top_constraints
}

# Cells that repair and placement leave alone
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Slack of every scene, one line each, and the worst setup paths of each
proc report_scenes {prefix} {
    set table [open $prefix.modes w]
    puts $table [format "%-14s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene $::top_scenes {
        puts $table [format "%-14s %9.3f %10.3f %9.3f %10.3f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        report_checks -path_delay max -scene $scene -group_path_count 5 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 3 > $prefix.$scene.setup.rpt
    }
    close $table
}
