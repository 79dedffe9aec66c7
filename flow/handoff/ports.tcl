# Worst setup and hold slack at each port but the clocks', one line a port

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return "-"
    }
    return [format %.6f $value]
}

proc write_port_slacks {path} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set table [open $path w]
    puts $table [join {port direction setup_slack hold_slack} \t]
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        puts $table [join [list $name [get_property $port direction] \
            [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] \t]
        incr count
    }
    close $table
    return $count
}
