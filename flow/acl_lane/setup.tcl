# Libraries, design and constraints of the lane

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir common design.tcl]
source [file join $flow_dir common checks.tcl]

read_libraries

if {[info exists ::env(FLOW_INPUT)] && [string match *.odb $::env(FLOW_INPUT)]} {
    read_db $::env(FLOW_INPUT)
} else {
    read_verilog [flow_setting FLOW_NETLIST]
    link_design acl_lane
}

# Behind the clock tree the port budgets count from the tree's mean arrival
# and the clock is propagated, as the SDC does once this is set
if {[info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE)} {
    set ::clock_tree_built 1
}

# The layout's own bound on slew, far under the library's 2.5 ns. A weak cell
# on a long wire passes placement and global route with slack to spare, and
# then loses it to the extracted wires: 1.4 ns on one BIST path. The timing
# views leave it out, since it binds only this layout.
if {![info exists ::env(VIEW_LIB)] && ![info exists ::env(VIEW_LEF)]} {
    set ::layout_max_transition 0.75
}
read_constraints

# Cells that repair and placement leave alone
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
