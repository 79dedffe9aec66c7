# A level's hand-off netlist, parasitics and constraints read back as the chip reads them

source [file join [file dirname [info script]] .. common design.tcl]
source [file join [file dirname [info script]] ports.tcl]

proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
}

foreach lef [flow_setting FLOW_LEFS] {
    read_lef $lef
}
foreach lib [flow_setting FLOW_LIBS] {
    read_liberty $lib
}
set design [flow_setting FLOW_DESIGN]
read_verilog [flow_setting FLOW_NETLIST]
link_design $design

# Every instance a cell of the Liberty views and of the abstracts
set missing {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend missing "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
    }
}
set masters 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getLib] eq "NULL"} {
        lappend missing "[$inst getName] has no abstract"
    }
    incr masters
}
if {[llength $missing]} {
    fail "[llength $missing] instances without a view, such as [lindex $missing 0]"
}
if {$masters != [llength [get_cells *]]} {
    fail "$masters instances in the database against [llength [get_cells *]] in the netlist"
}
puts "netlist: $masters instances, each with its Liberty cell and abstract"

# Every driver with a load annotated by the level's parasitics. A block's
# output that the level leaves open drives a net without wires.
read_spef [flow_setting FLOW_SPEF]
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    fail "no count of unannotated drivers in: $annotation"
}
set drivers [string trim $listed]
if {[llength $drivers] != $count} {
    fail "$count unannotated drivers counted, [llength $drivers] listed"
}
set open 0
foreach name $drivers {
    # A spare cell's output is open: no net, so no load either
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || $net eq "NULL"} {
        incr open
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        fail "$name drives [llength $loads] loads without parasitics"
    }
    incr open
}
if {$partial > 0} {
    fail "$partial drivers with part of their parasitics"
}
puts "parasitics: every driver with a load annotated, $open open outputs without wires"

# The constraints alone, with nothing of the flow's loaded
if {[info exists ::clock_tree_built] || [llength [info commands at_mean_arrival]]} {
    fail "the session holds the flow's budget helper before the constraints are read"
}
read_sdc [flow_setting FLOW_SDC]
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
    fail "reading [flow_setting FLOW_SDC] defined the flow's budget helper"
}
puts "ports: slack at [write_port_slacks [flow_setting CHECK_PORTS]] ports"
