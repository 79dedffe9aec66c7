# Edit lists of a change in metal, read and applied on the database. The
# format is given in Changes in metal only, section Edit lists.

set ::metal_refused_verbs {add insert create_cell remove delete move place resize size swap replace}

# An instance, net or port as the database holds it, its brackets written
# with or without backslashes. An instance that is not found by its name is
# looked for as a register by its RTL name, to which synthesis adds the kind
# of flop (u_ring.tags_in_ring[6] for u_ring.tags_in_ring[6]$_DFF_PN0_).
proc metal_find {kind name where} {
    set block [ord::get_db_block]
    set forms [lsort -unique [list $name [string map {\[ \\\[ \] \\\]} $name]]]
    set found {}
    foreach form $forms {
        set object [$block find$kind $form]
        if {$object ne "NULL"} {
            lappend found $object
        }
    }
    if {[llength $found] == 0 && $kind eq "Inst"} {
        foreach inst [$block getInsts] {
            foreach form $forms {
                if {[string equal -length [expr {[string length $form] + 2}] "${form}\$_" [$inst getName]]} {
                    lappend found $inst
                }
            }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] > 1} {
        fail_stage "$where: $name finds [llength $found] candidates: [lmap object $found {$object getName}]"
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# The cell that drives a net, which must be exactly one cell
proc metal_driver {net text where} {
    set cells {}
    set ports {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
            lappend cells [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend ports [$bterm getName]
        }
    }
    if {[llength $cells] != 1 || [llength $ports] > 0} {
        set drivers [join [concat [lmap inst $cells {$inst getName}] [lmap port $ports {string cat "port " $port}]] ", "]
        fail_stage "$where: $text finds [llength $cells] cells and [llength $ports] ports driving\
            [$net getName] ($drivers), where exactly one cell must"
    }
    return [lindex $cells 0]
}

# A pin, INSTANCE/PIN, followed by <PIN for each step back to the cell that
# drives the net on the pin before it
proc metal_iterm {text where} {
    set steps [lassign [split $text <] first]
    set split [string last / $first]
    if {$split <= 0 || $split == [string length $first] - 1} {
        fail_stage "$where: '$text' is no INSTANCE/PIN"
    }
    set name [string range $first 0 [expr {$split - 1}]]
    set inst [metal_find Inst $name $where]
    if {$inst eq "NULL"} {
        fail_stage "$where: no instance $name"
    }
    set pin [string range $first [expr {$split + 1}] end]
    set iterm [$inst findITerm $pin]
    foreach step $steps {
        if {$iterm eq "NULL"} {
            break
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail_stage "$where: $text finds no cell, since [$inst getName]/$pin is open"
        }
        set inst [metal_driver $net $text $where]
        set pin $step
        set iterm [$inst findITerm $pin]
    }
    if {$iterm eq "NULL"} {
        fail_stage "$where: [[$inst getMaster] getName] [$inst getName] has no pin $pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        fail_stage "$where: $text is a supply pin"
    }
    return $iterm
}

# The net on a pin of the base, for @INSTANCE/PIN, or on a port, for @PORT
proc metal_net_reference {text where} {
    set reference [string range $text 1 end]
    if {[string first / $reference] < 0} {
        set port [metal_find BTerm $reference $where]
        if {$port eq "NULL"} {
            fail_stage "$where: $text finds no net, since there is no port $reference"
        }
        set net [$port getNet]
    } else {
        set net [[metal_iterm $reference $where] getNet]
    }
    if {$net eq "NULL"} {
        fail_stage "$where: $text finds no net, since $reference is open"
    }
    return $net
}

proc metal_signal_net {name where} {
    set net [metal_find Net $name $where]
    if {$net eq "NULL"} {
        fail_stage "$where: no net $name (declare a new one with 'net $name')"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        fail_stage "$where: $name is a supply net"
    }
    return $net
}

# Reads an edit list into a list of {line verb arguments}, refusing every
# edit that would add, remove, move or resize a cell
proc metal_read_edits {file} {
    set edits {}
    set channel [open $file r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set text [string trim [lindex [split $line #] 0]]
        if {$text eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $text]
        set verb [lindex $words 0]
        set where "[file tail $file]:$number"
        if {[string tolower $verb] in $::metal_refused_verbs} {
            close $channel
            fail_stage "$where: '$verb' refused, since a change in metal adds, removes, moves or resizes no cell"
        }
        set counts {net 2 connect 3 disconnect 2 tie 3}
        if {![dict exists $counts $verb]} {
            close $channel
            fail_stage "$where: unknown edit '$verb'"
        }
        if {[llength $words] != [dict get $counts $verb]} {
            close $channel
            fail_stage "$where: '$verb' takes [expr {[dict get $counts $verb] - 1}] arguments"
        }
        if {$verb eq "net" && [regexp {^@|[/<]} [lindex $words 1]]} {
            close $channel
            fail_stage "$where: a new net's name holds no '/' or '<' and does not start with '@'"
        }
        if {$verb eq "tie" && [lindex $words 2] ni {high low}} {
            close $channel
            fail_stage "$where: a pin is tied high or low, not '[lindex $words 2]'"
        }
        lappend edits [list $where {*}$words]
    }
    close $channel
    if {[llength $edits] == 0} {
        fail_stage "[file tail $file] holds no edit"
    }
    return $edits
}

# The references of every edit, looked up in the base before the first edit
# runs, so that no edit sees the wiring of another. The edits come back with
# plain instance, pin and net names.
proc metal_resolve_edits {edits} {
    set resolved {}
    set declared {}
    foreach edit $edits {
        set arguments [lassign $edit where verb]
        if {$verb eq "net"} {
            lappend declared [lindex $arguments 0]
        } else {
            set pin [lindex $arguments 0]
            if {[string index $pin 0] eq "@"} {
                fail_stage "$where: $pin names a net where a pin is expected"
            }
            set iterm [metal_iterm $pin $where]
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$name ne $pin} {
                puts "metal: $where: $pin is $name"
            }
            lset arguments 0 $name
        }
        if {$verb eq "connect" && [string index [lindex $arguments 1] 0] eq "@"} {
            set net [metal_net_reference [lindex $arguments 1] $where]
            puts "metal: $where: [lindex $arguments 1] is net [$net getName]"
            lset arguments 1 [$net getName]
        } elseif {$verb eq "connect" && [lindex $arguments 1] ni $declared} {
            metal_signal_net [lindex $arguments 1] $where
        }
        lappend resolved [list $where $verb {*}$arguments]
    }
    return $resolved
}

# The tie net of a spare cell's group, of the given level, nearest to the cell
proc metal_tie_net {iterm level where} {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> group]} {
        fail_stage "$where: $name is no spare cell, so it has no group's tie net; name the net with 'connect'"
    }
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match "spare_${group}_${level}_*" [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            lassign [[$other getInst] getLocation] tie_x tie_y
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        fail_stage "$where: spare group $group has no tie-$level net"
    }
    return $best
}

# A pin onto a net. dont_touch is lifted from the cell and the net for the
# edit alone, because the database refuses to rewire them otherwise.
proc metal_move_pin {iterm net} {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set touched {}
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        lappend touched $old
    }
    if {$net ne "NULL"} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        lappend touched $net
    }
    $inst setDoNotTouch $inst_held
    return $touched
}

# Applies the edits and returns the nets they touched, by name
proc metal_apply_edits {edits} {
    set block [ord::get_db_block]
    set touched {}
    foreach edit $edits {
        set arguments [lassign $edit where verb]
        switch $verb {
            net {
                set name [lindex $arguments 0]
                if {[metal_find Net $name $where] ne "NULL"} {
                    fail_stage "$where: net $name exists already"
                }
                odb::dbNet_create $block $name
                puts "metal: $where: new net $name"
                continue
            }
            connect {
                set iterm [metal_iterm [lindex $arguments 0] $where]
                set net [metal_signal_net [lindex $arguments 1] $where]
            }
            disconnect {
                set iterm [metal_iterm [lindex $arguments 0] $where]
                set net NULL
            }
            tie {
                set iterm [metal_iterm [lindex $arguments 0] $where]
                set net [metal_tie_net $iterm [lindex $arguments 1] $where]
            }
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old isSpecial]} {
            fail_stage "$where: [lindex $arguments 0] is on the supply net [$old getName]"
        }
        if {$net ne "NULL" && $old eq $net} {
            fail_stage "$where: [lindex $arguments 0] is on [$net getName] already"
        }
        foreach net [metal_move_pin $iterm $net] {
            dict set touched [$net getName] 1
        }
        puts "metal: $where: $verb [join $arguments] ([expr {$old eq "NULL" ? "open" : [$old getName]}] -> [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}])"
    }
    return [dict keys $touched]
}

# Spare cells whose pins the edits rewire, by name
proc metal_used_spares {edits} {
    set names {}
    foreach edit $edits {
        if {[lindex $edit 1] eq "net"} {
            continue
        }
        set name [[[metal_iterm [lindex $edit 2] [lindex $edit 0]] getInst] getName]
        if {[string match spare_* $name]} {
            dict set names $name 1
        }
    }
    return [dict keys $names]
}

# Drivers and loads of a net: output pins and input ports drive
proc metal_net_pins {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            OUTPUT { incr drivers }
            INOUT { incr drivers; incr loads }
            default { incr loads }
        }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT { incr drivers }
            INOUT { incr drivers; incr loads }
            default { incr loads }
        }
    }
    return [list $drivers $loads]
}

# Every input pin of an edited cell is on a net. Every touched net has at
# most one driver, and one wherever it has a load.
proc metal_check_drivers {edits names} {
    set block [ord::get_db_block]
    foreach edit $edits {
        if {[lindex $edit 1] eq "net"} {
            continue
        }
        set inst [[metal_iterm [lindex $edit 2] [lindex $edit 0]] getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                fail_stage "[$inst getName]/[[$iterm getMTerm] getName] is an input left open"
            }
        }
    }
    foreach name $names {
        lassign [metal_net_pins [$block findNet $name]] drivers loads
        if {$drivers > 1} {
            fail_stage "net $name has $drivers drivers after the edits"
        }
        if {$loads > 0 && $drivers == 0} {
            fail_stage "net $name has $loads loads and no driver after the edits"
        }
    }
}

# Master, location, orientation and placement status of every instance
proc metal_cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

proc metal_compare_cells {before after} {
    set differences {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend differences "$name removed"
        } elseif {[dict get $after $name] ne $state} {
            lappend differences "$name was {$state}, is {[dict get $after $name]}"
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend differences "$name added ([lindex $state 0])"
        }
    }
    if {[llength $differences] > 0} {
        fail_stage "[llength $differences] cells differ from the base, such as [lrange $differences 0 4]"
    }
    return [dict size $before]
}
