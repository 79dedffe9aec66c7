# Flat timing of acl_top with its lanes at one corner, seen to fail on a lane netlist with a cut pin (run.sh selftest)

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing needs $name"
    }
    return $::env($name)
}

proc fail {text} {
    puts "FLAT FAIL: $text"
    exit 1
}

set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
file mkdir $out

# Netlist and parasitics of a saved stage of the top: extracted where it is
# routed, else estimated from its global routes or placement. The capacitance
# unit carries the corner's scale, as the flow does for its extracted wires.
proc write_top_parasitics {} {
    foreach lib [setting FLAT_LIBS] {
        read_liberty $lib
    }
    set layout [setting FLAT_TOP_LAYOUT]
    read_db $layout
    source [setting FLAT_WIRE_RC]
    set wires 0
    set guides 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wires
        } elseif {[llength [$net getGuides]]} {
            incr guides
        }
    }
    set spef [setting FLAT_TOP_SPEF]
    if {$wires} {
        extract_parasitics -ext_model_file [setting FLAT_RC_RULES]
        write_spef $spef.tmp
        set source "extracted wires"
    } elseif {$guides} {
        estimate_parasitics -global_routing -spef_file $spef.tmp
        set source "estimate from global routes"
    } else {
        estimate_parasitics -placement -spef_file $spef.tmp
        set source "estimate from placement"
    }
    write_verilog [setting FLAT_TOP_NETLIST]

    set file [open $spef.tmp r]
    set text [read $file]
    close $file
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [setting FLAT_WIRE_SCALE] PF" text]} {
        fail "no capacitance unit of 1 PF in $spef.tmp"
    }
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    file delete $spef.tmp
    puts "top parasitics: $source of $layout"
}

if {[info exists ::env(FLAT_TOP_LAYOUT)] && $::env(FLAT_TOP_LAYOUT) ne ""} {
    if {[catch write_top_parasitics message]} {
        fail $message
    }
    exit 0
}

# Design, one Liberty set, both levels' netlists
set libraries [setting FLAT_LIBS]
foreach lib $libraries {
    read_liberty $lib
}
read_verilog [setting FLAT_LANE_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design acl_top

set lanes [setting FLAT_LANES]
foreach lane $lanes {
    if {![llength [get_cells -quiet $lane/*]]} {
        fail "$lane has no cells: the lane's netlist is not linked into it"
    }
}
set boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]} {
        lappend boxes [get_full_name $cell]
    }
}
if {[llength $boxes]} {
    fail "[llength $boxes] instances have neither a library cell nor a netlist, such as [lindex $boxes 0]"
}

# Parasitics of each level, the lane's once for every copy
foreach spef [concat [setting FLAT_TOP_SPEF] [setting FLAT_LANE_SPEF]] {
    if {![file readable $spef]} {
        fail "no parasitics file $spef"
    }
}
read_spef [setting FLAT_TOP_SPEF]
foreach lane $lanes {
    read_spef -path $lane [setting FLAT_LANE_SPEF]
}

sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no count of unannotated drivers in: $annotation"
}
set annotation_file [open [file join $out annotation.$corner.rpt] w]
puts $annotation_file $annotation
close $annotation_file

# An open output, as every spare cell's is, drives no wire and has no
# parasitics to read, so it is not counted
set open_outputs 0
foreach line [split $annotation \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] == 1 && [llength [get_nets -quiet -of_objects $pin]] == 0} {
        incr open_outputs
    }
}
set unannotated [expr {$unannotated - $open_outputs}]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT]
puts "parasitics: $unannotated unannotated and $partial partly annotated drivers (limit $unannotated_limit), $open_outputs open outputs"
if {$unannotated + $partial > $unannotated_limit} {
    fail "[expr {$unannotated + $partial}] drivers without full parasitics, see annotation.$corner.rpt"
}

# The mode's constraints, clocks propagated as behind the tree. Each mode and
# corner gets a session of its own: with several modes loaded as scenes of one
# session, three of them came out with one and the same slack.
set mode [setting FLAT_MODE]
set scene ${mode}_$corner
set sdc [file join [setting FLAT_SDC_DIR] $mode.sdc]
if {![file readable $sdc]} {
    fail "no constraints $sdc"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "$mode: $message"
}
set_propagated_clock [all_clocks]

proc worst_path {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return "none"
    }
    set end [lindex $ends 0]
    return "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set table [open [file join $out $scene.tsv] w]
puts $table [join [list $mode $corner [format %.3f $setup_wns] [format %.3f $setup_tns] \
    [format %.3f $hold_wns] [format %.3f $hold_tns] [worst_path max] [worst_path min]] \t]
close $table

# Worst ends inside each lane and in the top's own logic, to set beside each
# level's own timing
proc worst_slack_to {cells side} {
    set ends [find_timing_paths -to $cells -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return "none"
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}
set partitions [open [file join $out $scene.partitions.tsv] w]
set top_cells [get_cells *]
foreach lane $lanes {
    set top_cells [lsearch -all -inline -not -exact $top_cells [get_cells $lane]]
}
foreach partition [concat top $lanes] {
    set cells [expr {$partition eq "top" ? $top_cells : [get_cells $partition/*]}]
    puts $partitions [join [list $mode $corner $partition [worst_slack_to $cells max] [worst_slack_to $cells min]] \t]
}
close $partitions

# Worst slack at each port, and the registers that its budget counts from,
# for the check of the top's timing views against flat timing. Each worst
# path's clock pessimism is kept too: a view has no clock path to share with
# the reference register, so that credit goes with the budget.
set constraints_file [file join $out $scene.sdc]
write_sdc -digits 6 $constraints_file
set file [open $constraints_file r]
set written [split [read $file] \n]
close $file
set clock_ports {}
set references {}
foreach line $written {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> source]} {
        lappend clock_ports $source
    }
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            fail "$clock counts its budgets from two registers, [dict get $references $clock] and $pin"
        }
        dict set references $clock $pin
    }
}
set table [open [file join $out $scene.references.tsv] w]
puts $table [join {clock pin early late} \t]
dict for {clock pin} $references {
    set reference [get_pins $pin]
    puts $table [join [list $clock $pin [format %.6f [get_property $reference arrival_min_rise]] \
        [format %.6f [get_property $reference arrival_max_rise]]] \t]
}
close $table

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return "-"
    }
    return [format %.6f $value]
}
proc worst_crpr {port side} {
    set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $from $port -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return "-"
    }
    return [format %.6f [expr {[[lindex $ends 0] check_crpr] * 1e9}]]
}
set table [open [file join $out $scene.ports.tsv] w]
puts $table [join {port direction setup_slack hold_slack setup_crpr hold_crpr} \t]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    puts $table [join [list $name [get_property $port direction] \
        [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]] \
        [worst_crpr $port max] [worst_crpr $port min]] \t]
}
close $table

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $out $scene.setup.rpt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $out $scene.hold.rpt]

# Setup paths near failing, by class, for the trial table (run.sh --classes)
if {[info exists ::env(FLAT_CLASSES_WITHIN)] && $::env(FLAT_CLASSES_WITHIN) ne ""} {
    source [file join [file dirname [info script]] path_classes.tcl]
    write_path_classes [file join $out classes.tsv] $scene acl_top $::env(FLAT_CLASSES_WITHIN)
}

# Clock arrivals across partitions, in function
if {[info exists ::env(FLAT_SKEW_SCRIPT)] && $::env(FLAT_SKEW_SCRIPT) ne ""} {
    source $::env(FLAT_SKEW_SCRIPT)
}

set problems {}
sta::with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    lappend problems "open constraints"
}
if {$setup_wns < 0} {
    lappend problems "setup slack [format %.3f $setup_wns] ns"
}
if {$hold_wns < 0} {
    lappend problems "hold slack [format %.3f $hold_wns] ns"
}
if {[info exists ::env(CHECK_HOOKS)]} {
    foreach hook $::env(CHECK_HOOKS) {
        source $hook
    }
}
if {[llength $problems]} {
    fail "$scene: [join $problems {, }]"
}
puts "FLAT PASS: $scene"
