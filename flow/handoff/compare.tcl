# Port slacks of a hand-off view against a reference timing:
#   tclsh flow/handoff/compare.tcl REFERENCE VIEW LIMIT_NS interfaces|ports LABEL OUT
# With interfaces, each interface's worst setup and hold slack must lie within
# the limit of the reference's; with ports, each port's must.

# Ports of acl_top by interface, in the order of the port budgets
set interfaces {
    descriptors {desc*_valid desc*_data* desc*_ready}
    results     {res*_ready res*_valid res*_action*}
    bus         {bus_in* bus_out*}
    ahb         {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
    tap         {trst_n tms tdi tdo tdo_en}
    test        {rst_n test_mode scan_en scan_in* scan_out*}
}

proc read_ports {path} {
    if {![file readable $path]} {
        error "no port table $path"
    }
    set file [open $path r]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[lindex $lines 0] ne [join {port direction setup_slack hold_slack} \t]
        && ![string match [join {port direction setup_slack hold_slack *} \t] [lindex $lines 0]]} {
        error "$path: unexpected header '[lindex $lines 0]'"
    }
    set ports {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        lassign $fields name direction setup hold
        if {[llength $fields] < 4 || $direction ni {input output inout}} {
            error "$path: unparsed line '$line'"
        }
        foreach value [list $setup $hold] {
            if {$value ne "-" && ![string is double -strict $value]} {
                error "$path: unparsed slack in '$line'"
            }
        }
        if {[dict exists $ports $name]} {
            error "$path: port $name twice"
        }
        dict set ports $name [list $direction $setup $hold]
    }
    if {![dict size $ports]} {
        error "$path holds no port"
    }
    return $ports
}

proc interface_of {port} {
    foreach {name patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $name
            }
        }
    }
    return ""
}

proc text {value} {
    expr {$value eq "-" ? "-" : [format %.3f $value]}
}

proc worst {values} {
    set timed [lsearch -all -inline -not -exact $values -]
    expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : "-"}
}

lassign $argv reference_path view_path limit grouping label out
if {$out eq "" || $grouping ni {interfaces ports} || ![string is double -strict $limit]} {
    puts "usage: compare.tcl REFERENCE VIEW LIMIT_NS interfaces|ports LABEL OUT"
    exit 2
}
if {[catch {
    set reference [read_ports $reference_path]
    set view [read_ports $view_path]
} message]} {
    puts "COMPARE FAIL $label: $message"
    exit 1
}

# Ports alike in both tables, each timed in the view wherever the reference
# times it. A view may time a port that the reference leaves untimed, such as
# a scan path that a mode's case analysis stops only inside a lane.
set problems {}
set only_view {}
foreach name [lsort -dictionary [dict keys $reference]] {
    if {![dict exists $view $name]} {
        lappend problems "$name is missing from the view"
        continue
    }
    lassign [dict get $reference $name] direction reference_setup reference_hold
    lassign [dict get $view $name] view_direction view_setup view_hold
    if {$direction ne $view_direction} {
        lappend problems "$name is $direction in the reference and $view_direction in the view"
    }
    foreach check {setup hold} reference_value [list $reference_setup $reference_hold] view_value [list $view_setup $view_hold] {
        if {$reference_value ne "-" && $view_value eq "-"} {
            lappend problems "$name: $check timed in the reference, not in the view"
        } elseif {$reference_value eq "-" && $view_value ne "-"} {
            dict lappend only_view $name $check
        }
    }
}
foreach name [dict keys $view] {
    if {![dict exists $reference $name]} {
        lappend problems "$name is in the view only"
    }
}

# Rows: one for each interface and direction, or one for each port
set rows {}
foreach name [lsort -dictionary [dict keys $reference]] {
    if {![dict exists $view $name]} {
        continue
    }
    lassign [dict get $reference $name] direction reference_setup reference_hold
    lassign [dict get $view $name] - view_setup view_hold
    if {$grouping eq "ports"} {
        set row $name
    } else {
        set interface [interface_of $name]
        if {$interface eq ""} {
            lappend problems "$name belongs to no interface"
            continue
        }
        set row "$interface [expr {$direction eq "input" ? "in" : "out"}]"
    }
    foreach check {setup hold} reference_value [list $reference_setup $reference_hold] view_value [list $view_setup $view_hold] {
        # A port that only the view times stays out of the worst slack
        if {$reference_value eq "-"} {
            set view_value -
        }
        dict lappend rows $row reference_$check $reference_value view_$check $view_value
    }
    dict lappend rows $row ports $name
}

set table [open $out w]
puts $table [join {label row ports reference_setup view_setup setup_difference reference_hold view_hold hold_difference verdict} \t]
set failed_rows 0
set largest 0.0
dict for {row fields} $rows {
    set values {}
    foreach {key value} $fields {
        dict lappend values $key $value
    }
    set verdict pass
    set cells [list $label $row [llength [dict get $values ports]]]
    foreach check {setup hold} {
        set reference_worst [worst [dict get $values reference_$check]]
        set view_worst [worst [dict get $values view_$check]]
        set difference -
        if {$reference_worst ne "-" && $view_worst ne "-"} {
            set difference [expr {$view_worst - $reference_worst}]
            set largest [expr {max($largest, abs($difference))}]
            if {abs($difference) > $limit} {
                set verdict FAIL
            }
        } elseif {$reference_worst ne $view_worst} {
            set verdict FAIL
        }
        lappend cells [text $reference_worst] [text $view_worst] [text $difference]
    }
    if {$verdict ne "pass"} {
        incr failed_rows
    }
    if {$grouping eq "interfaces" || $verdict ne "pass"} {
        puts $table [join [concat $cells $verdict] \t]
    }
}
close $table

foreach problem [lrange $problems 0 9] {
    puts "  $problem"
}
if {[dict size $only_view]} {
    puts "  [dict size $only_view] ports timed in the view only, such as [lindex [dict keys $only_view] 0]"
}
set summary "[dict size $rows] [expr {$grouping eq "ports" ? "ports" : "interface rows"}], largest difference [format %.3f $largest] ns against [format %.3f $limit]"
if {[llength $problems] || $failed_rows} {
    puts "COMPARE FAIL $label: $failed_rows rows over the limit or untimed, [llength $problems] other problems; $summary"
    exit 1
}
puts "COMPARE PASS $label: $summary"
