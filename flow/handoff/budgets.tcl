# A level's timing view alone in a wrapper, timed against its port budgets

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

# The block's pins in its Liberty cell and its abstract against the ports
# of the level's netlist, bit by bit, before the wrapper is linked
set level [flow_setting CHECK_LEVEL]
set wrapper [flow_setting CHECK_WRAPPER]
set netlist_ports {}
set file [open [file rootname $wrapper].ports r]
foreach line [split [string trim [read $file]] \n] {
    dict set netlist_ports {*}$line
}
close $file
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
    fail "[llength $cells] Liberty cells named $level"
}
set view_pins {}
foreach pin [get_lib_pins -of_objects $cells] {
    dict set view_pins [get_property $pin name] [get_property $pin direction]
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "no abstract of $level"
}
set abstract_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        dict set abstract_pins [$term getName] [string tolower [$term getIoType]]
    }
}
foreach {name pins} [list Liberty $view_pins abstract $abstract_pins] {
    dict for {port direction} $netlist_ports {
        if {![dict exists $pins $port]} {
            fail "$level has no pin $port in its $name view"
        }
        if {[dict get $pins $port] ne $direction} {
            fail "$port is [dict get $pins $port] in the $name view of $level and $direction in its netlist"
        }
    }
    foreach pin [dict keys $pins] {
        if {![dict exists $netlist_ports $pin]} {
            fail "the $name view of $level has a pin $pin that its netlist lacks"
        }
    }
}

read_verilog $wrapper
link_design [flow_setting CHECK_TOP]
if {[get_property [get_cells u_block] ref_name] ne $level} {
    fail "u_block is [get_property [get_cells u_block] ref_name], not $level"
}
puts "pins: [dict size $netlist_ports] port bits of the netlist, each in the Liberty and abstract views alike"

if {![info exists ::env(FLOW_SDC)] || $::env(FLOW_SDC) eq ""} {
    exit 0
}

# Port budgets, resolved for a block without its inner clock paths
read_sdc [flow_setting FLOW_SDC]

puts "ports: slack at [write_port_slacks [flow_setting CHECK_PORTS]] ports"
