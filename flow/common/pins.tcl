# Signal pins where the released abstract has them

set released_pins_folder [file normalize [file join [file dirname [info script]] .. handoff released]]

# After release 1.0 the chip's floorplan is built on the released abstracts,
# so every signal pin goes back to its released layer and rectangle, whatever
# the pin placer chose for the netlist as it stands. The reference is the
# hand-off check's reduced copy of that abstract.
proc place_released_pins {design} {
    set reference [file join $::released_pins_folder $design.lef.shape]
    if {![file exists $reference]} {
        fail_stage "pins: no released abstract $reference"
    }
    set block [ord::get_db_block]
    set placed 0
    set file [open $reference r]
    set lines [split [read $file] \n]
    close $file
    set supplies {}
    foreach line $lines {
        if {[regexp {^\S+ pin (\S+) use (POWER|GROUND)$} $line -> name]} {
            lappend supplies $name
        }
    }
    foreach line $lines {
        if {![regexp {^\S+ pin (\S+) shape (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
            continue
        }
        if {$name in $supplies} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail_stage "pins: the released pin $name is not a port of $design"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        fail_stage "pins: $placed released pin shapes for $signals signal ports of $design"
    }
    puts "pins: $placed signal pins where release 1.0's abstract has them"
}
