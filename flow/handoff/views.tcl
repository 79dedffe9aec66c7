# Views of a level's final database for the chip, one corner and mode a session

source [file join [file dirname [info script]] .. common design.tcl]
source [file join [file dirname [info script]] ports.tcl]

# The timing views and constraints are written on the netlist that goes to
# the chip, the abstract on the database. The database also holds the supply
# ports, which the constraints would otherwise name.
read_libraries
set design [flow_setting FLOW_DESIGN]
if {[info exists ::env(VIEW_LEF)]} {
    read_db [flow_setting FLOW_INPUT]
} else {
    read_verilog [flow_setting FLOW_NETLIST]
    link_design $design
}

# Extracted wires at the session's corner, read ahead of the constraints as
# sign-off reads them, so that the budgets count from the routed tree
read_spef [flow_setting FLOW_SPEF]

# The timing model is written without port drivers. Each arc would otherwise
# carry the driver's delay, and the chip counts its own driver again.
set ::clock_tree_built 1
if {[info exists ::env(VIEW_LIB)]} {
    set ::port_drivers 0
}
read_sdc [flow_setting FLOW_SDC]

# Timing model
if {[info exists ::env(VIEW_LIB)]} {
    set lib $::env(VIEW_LIB)
    write_timing_model -library_name [file rootname [file tail $lib]] -cell_name $design $lib
}

# Constraints as timed, with the budgets' reference registers resolved
if {[info exists ::env(VIEW_SDC)]} {
    write_sdc -digits 6 $::env(VIEW_SDC)
    write_port_slacks [flow_setting VIEW_PORTS]
}

# Abstract: every layer in use blocked over the whole block
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
