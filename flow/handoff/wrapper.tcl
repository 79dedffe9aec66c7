# A chip-level stand-in that places a level as one block: tclsh flow/handoff/wrapper.tcl NETLIST MODULE WRAPPER OUT
# The wrapper's ports carry the level's port names, so the level's port
# constraints apply to it unchanged. The ports' bits go beside it, in OUT
# with the extension .ports.

lassign $argv netlist module wrapper out
if {$out eq ""} {
    puts "usage: wrapper.tcl NETLIST MODULE WRAPPER OUT"
    exit 2
}

set file [open $netlist r]
set text [read $file]
close $file

# Declarations of the module, up to its first wire or instance
if {![regexp -indices "(^|\n)module $module \\(" $text start]} {
    puts "WRAPPER FAIL: no module $module in $netlist"
    exit 1
}
set body [string range $text [lindex $start 0] end]
set declarations {}
set names {}
set bits {}
foreach line [lrange [split $body \n] 1 end] {
    set line [string trim $line]
    if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$} $line -> direction range msb lsb name]} {
        lappend declarations [regsub -all {\s+} "$direction $range $name" " "]
        lappend names $name
        if {$range eq ""} {
            lappend bits "$name $direction"
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend bits "$name\[$bit\] $direction"
            }
        }
    } elseif {[regexp {^(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [llength $names]} {
        break
    }
}
if {![llength $names]} {
    puts "WRAPPER FAIL: no ports declared in $module"
    exit 1
}

set file [open $out w]
puts $file "// $wrapper: $module placed as one block, written by flow/handoff/wrapper.tcl"
puts $file "module $wrapper ("
puts $file "    [join $declarations ",\n    "]);"
puts $file "  $module u_block ("
puts $file "[join [lmap name $names {string cat "    ." $name "(" $name ")"}] ",\n"]);"
puts $file "endmodule"
close $file

# The ports bit by bit, which the block's views must give alike
set file [open [file rootname $out].ports w]
puts $file [join $bits \n]
close $file
puts "wrapper $wrapper: [llength $names] ports of $module, [llength $bits] bits"
