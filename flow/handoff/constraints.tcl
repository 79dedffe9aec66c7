# Hand-off constraints read as plain SDC: tclsh flow/handoff/constraints.tcl check SDC...
#   tclsh flow/handoff/constraints.tcl boundary SDC REFERENCES PORTS OUT

# SDC commands that a hand-off file may hold, and the object queries that
# their arguments may use. Anything else, such as source, proc, set, expr or a
# helper of our own, fails the file.
set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
    set_disable_timing set_timing_derate set_load set_driving_cell set_drive set_input_transition
    set_max_capacitance set_max_transition set_max_fanout
}
set object_queries {get_ports get_pins get_cells get_nets get_clocks list}

# Each command of the file as {name arguments}, in order. The file runs in an
# interpreter that knows only the commands above: an object query returns its
# names tagged with its kind, and a command records itself.
proc read_sdc_file {path} {
    set file [open $path r]
    set text [read $file]
    close $file

    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] {
        $reader hide $command
    }
    set ::recorded {}
    foreach command $::sdc_commands {
        $reader alias $command record_command $command
    }
    foreach query $::object_queries {
        $reader alias $query tag_objects $query
    }
    # One command at a time, so that an error names the line where it starts
    set command ""
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$command eq ""} {
            set start $number
        }
        append command $line \n
        if {![info complete $command] || [regexp {\\$} $line]} {
            continue
        }
        if {[catch {$reader invokehidden eval $command} message]} {
            interp delete $reader
            error "$path line $start: $message"
        }
        set command ""
    }
    interp delete $reader
    if {[string trim $command] ne ""} {
        error "$path line $start: command not complete at the end of the file"
    }
    if {![llength $::recorded]} {
        error "$path holds no constraint"
    }
    return $::recorded
}

proc record_command {name args} {
    lappend ::recorded [list $name $args]
    return ""
}

proc tag_objects {query args} {
    if {$query eq "list"} {
        return [list @list {*}$args]
    }
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
        error "$query with options or several arguments: $args"
    }
    return [list @$query {*}[lindex $args 0]]
}

# Kinds of object that a command's arguments name, such as get_pins
proc object_kinds {arguments} {
    set kinds {}
    foreach argument $arguments {
        if {[string index $argument 0] ne "@" || [catch {lindex $argument 0} kind]} {
            continue
        }
        if {$kind eq "@list"} {
            lappend kinds {*}[object_kinds [lrange $argument 1 end]]
        } else {
            lappend kinds [string range $kind 1 end]
        }
    }
    return [lsort -unique $kinds]
}

# An argument back in SDC form
proc sdc_text {argument} {
    if {[string index $argument 0] eq "@" && ![catch {lindex $argument 0} kind]} {
        if {$kind eq "@list"} {
            return "\[list [join [lmap item [lrange $argument 1 end] {sdc_text $item}]]\]"
        }
        return "\[[string range $kind 1 end] \{[join [lrange $argument 1 end]]\}\]"
    }
    return [list $argument]
}

proc check {paths} {
    set failed 0
    foreach path $paths {
        if {[catch {read_sdc_file $path} recorded]} {
            puts "SDC FAIL $recorded"
            set failed 1
            continue
        }
        set counts {}
        foreach command $recorded {
            dict incr counts [lindex $command 0]
        }
        puts "SDC PASS $path: [llength $recorded] commands ([join [lmap {name count} $counts {string cat $count " " $name}] {, }])"
    }
    return $failed
}

proc read_table {path} {
    set file [open $path r]
    set lines [split [string trim [read $file]] \n]
    close $file
    set header [split [lindex $lines 0] \t]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            error "$path: unparsed line '$line'"
        }
        set row {}
        foreach name $header value $fields {
            dict set row $name $value
        }
        dict set rows [lindex $fields 0] $row
    }
    return $rows
}

# Constraints of the ports alone, for a timing view in a wrapper. A budget
# that counts from a register inside the block gets that register's clock
# arrival in flat timing added, less the clock pessimism that flat timing
# removes on its worst path: early arrival for the required time of an output's
# setup and an input's hold, late for the other two. Case analysis on inner
# pins is held by the view itself.
proc boundary {sdc references_path ports_path out} {
    set references [read_table $references_path]
    set ports [read_table $ports_path]
    set lines [list "# Port constraints of [file tail $sdc] for a timing view, budgets resolved as in $references_path"]
    set dropped 0
    foreach command [read_sdc_file $sdc] {
        lassign $command name arguments
        set reference [lsearch -exact $arguments -reference_pin]
        if {$name in {set_input_delay set_output_delay} && $reference >= 0} {
            set arguments [lreplace $arguments $reference [expr {$reference + 1}]]
        }
        set kinds [object_kinds $arguments]
        if {$name eq "current_design"} {
            continue
        }
        if {$name eq "set_case_analysis" && $kinds eq "get_pins"} {
            incr dropped
            continue
        }
        foreach kind $kinds {
            if {$kind ni {get_ports get_clocks}} {
                error "$sdc: $name names $kind, which a wrapper of the view does not hold"
            }
        }
        if {$name ni {set_input_delay set_output_delay} || $reference < 0} {
            lappend lines [join [concat $name [lmap argument $arguments {sdc_text $argument}]]]
            continue
        }

        set delay [lindex $arguments 0]
        set clock [lindex [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]] 1]
        set target [lindex $arguments end]
        if {[lindex $target 0] ne "@get_ports" || [llength $target] != 2} {
            error "$sdc: $name on [sdc_text $target], where one port is expected"
        }
        set port [lindex $target 1]
        set side [expr {"-min" in $arguments ? "min" : "max"}]
        if {![dict exists $references $clock]} {
            error "$references_path: no reference register of $clock"
        }
        if {![dict exists $ports $port]} {
            error "$ports_path: no port $port"
        }
        set input [expr {$name eq "set_input_delay"}]
        set early [expr {$input == ($side eq "min")}]
        set arrival [dict get $references $clock [expr {$early ? "early" : "late"}]]
        set crpr [dict get $ports $port [expr {$side eq "max" ? "setup_crpr" : "hold_crpr"}]]
        if {$crpr eq "-"} {
            set crpr 0
        }
        set resolved [expr {$input ? $delay + $arrival - $crpr : $delay - $arrival - $crpr}]
        set arguments [lreplace $arguments 0 0 [format %.6f $resolved]]
        lappend lines [join [concat $name [lmap argument $arguments {sdc_text $argument}]]]
    }
    lappend lines "# $dropped case analysis commands on inner pins are held by the view"
    set file [open $out w]
    puts $file [join $lines \n]
    close $file
    return 0
}

set command [lindex $argv 0]
if {[catch {
    switch -- $command {
        check { set status [check [lrange $argv 1 end]] }
        boundary {
            if {[llength $argv] != 5} {
                error "boundary needs SDC REFERENCES PORTS OUT"
            }
            set status [boundary {*}[lrange $argv 1 end]]
        }
        default { error "usage: constraints.tcl check SDC... | boundary SDC REFERENCES PORTS OUT" }
    }
} message]} {
    puts "SDC FAIL $message"
    exit 1
}
exit $status
