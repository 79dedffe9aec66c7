# Core clock arrival by partition in the flat functional scene, seen to fail against a 0.05 ns limit (run.sh selftest)

set skew_clock [setting FLAT_SKEW_CLOCK]
set skew_limit [setting FLAT_SKEW_LIMIT]
set skew_file [open [file join $out skew.$corner.tsv] w]

# Arrival of the rising edge at each register, midway between early and late
# so that the derates do not count as skew
set arrival {}
set partition_of {}
set clock_pin_of {}
foreach pin [all_registers -rise_clock $skew_clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        continue
    }
    set name [get_full_name $pin]
    set partition top
    foreach lane $lanes {
        if {[string match $lane/* $name]} {
            set partition $lane
        }
    }
    dict set arrival $name [expr {($late + $early) / 2.0}]
    dict set partition_of $name $partition
    dict set clock_pin_of [get_full_name $cell] $name
}
if {![dict size $arrival]} {
    puts $skew_file "verdict\tfail\tno register clocked by $skew_clock"
    close $skew_file
    fail "no register clocked by $skew_clock"
}

# Mean arrival of each partition
puts $skew_file [join {partition registers mean_ns min_ns max_ns} \t]
set means {}
foreach partition [concat top $lanes] {
    set times {}
    dict for {name time} $arrival {
        if {[dict get $partition_of $name] eq $partition} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        puts $skew_file "verdict\tfail\tno register of $skew_clock in $partition"
        close $skew_file
        fail "no register of $skew_clock in $partition"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend means $mean
    puts $skew_file [join [list $partition [llength $times] [format %.3f $mean] \
        [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f [tcl::mathfunc::max {*}$times]]] \t]
}
set partition_skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]

# Registers on both sides of the lane ports: every path through a lane pin
# other than clock and reset, from register to register
proc register_clock_pin {pin} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::clock_pin_of $cell]} {
        return [dict get $::clock_pin_of $cell]
    }
    return ""
}

set port_registers {}
foreach lane $lanes {
    set pins {}
    foreach pin [get_pins $lane/*] {
        if {[get_property $pin lib_pin_name] ni {clk rst_n}} {
            lappend pins $pin
        }
    }
    set ends [find_timing_paths -through $pins -path_delay max \
        -group_path_count 100000 -endpoint_path_count 10 -unique_paths_to_endpoint]
    set crossing 0
    foreach end $ends {
        set from [register_clock_pin [get_property $end startpoint]]
        set to [register_clock_pin [get_property $end endpoint]]
        if {$from eq "" || $to eq ""} {
            continue
        }
        dict set port_registers $from 1
        dict set port_registers $to 1
        incr crossing
    }
    if {!$crossing} {
        puts $skew_file "verdict\tfail\tno register-to-register path through the pins of $lane"
        close $skew_file
        fail "no register-to-register path through the pins of $lane"
    }
}
set port_times [lmap name [dict keys $port_registers] { dict get $arrival $name }]
set port_skew [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
set earliest [lindex [lsort -real -index 1 [lmap name [dict keys $port_registers] { list $name [dict get $arrival $name] }]] 0]
set latest [lindex [lsort -real -index 1 [lmap name [dict keys $port_registers] { list $name [dict get $arrival $name] }]] end]

puts $skew_file [join [list partition_skew_ns [format %.3f $partition_skew]] \t]
puts $skew_file [join [list port_registers [dict size $port_registers]] \t]
puts $skew_file [join [list port_skew_ns [format %.3f $port_skew]] \t]
puts $skew_file [join [list port_earliest {*}$earliest] \t]
puts $skew_file [join [list port_latest {*}$latest] \t]
puts $skew_file [join [list limit_ns $skew_limit] \t]
set verdict [expr {$partition_skew > $skew_limit || $port_skew > $skew_limit ? "fail" : "pass"}]
puts $skew_file [join [list verdict $verdict] \t]
close $skew_file
puts [format "skew %s: across partitions %.3f ns, at the lane ports %.3f ns over %d registers, limit %s ns: %s" \
    $corner $partition_skew $port_skew [dict size $port_registers] $skew_limit $verdict]
