# Lane clock tree, then timing and hold repair behind it

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common reports.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports [flow_setting FLOW_REPORTS]
estimate_parasitics -placement

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer takes
# at most 8 registers. The make include adds the bound on skew.
clock_tree_synthesis -sink_clustering_size 8 {*}[flow_setting FLOW_CTS_OPTIONS]
set_propagated_clock [all_clocks]

# Registers, latches and clock gates stay where the tree reaches them. Repair
# may otherwise move a sink far from its leaf buffer, which then drives a long
# wire: one register moved 270 um, its leaf's slew broke the clock limit and
# its paths lost 0.3 ns to skew.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The functional constraints hold test_mode and scan_en at 0, and repair
# passes over ports under case analysis, so they are freed for it
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# Setup, then hold with the slow and fast corners loaded. The SRAM inputs
# ask about 0.4 to 1 ns of hold at the fast corner, and a margin of 0.1 ns
# keeps them met once the wires are extracted.
repair_timing -setup -setup_margin 0.05
set before_hold [instance_names]
repair_timing -hold -hold_margin 0.1

# A hold buffer can drive a long wire into an SRAM pin past its slew limit
repair_design
repair_timing -hold -hold_margin 0.1
detailed_placement

# Shift: hold repair of the scan paths at the tester's cycle, then back to
# the functional constraints
set functional $::env(FLOW_SDC)
set ::env(FLOW_SDC) [file join [file dirname [lindex $functional 0]] shift.sdc]
read_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
set ::env(FLOW_SDC) $functional
read_constraints
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Spare flops are on the tree now, and repair leaves them alone from here
source [file join $flow_dir common spares.tcl]
spare_protect_flops

# Checks and reports
check_macros
check_supplies
report_stage [file join $reports 5_cts]
report_added_cells $before_hold [file join $reports 5_cts.hold_cells]
run_hooks 5_cts

save_stage 5_cts
write_verilog [file join [flow_setting FLOW_RESULTS] 5_cts.v]
