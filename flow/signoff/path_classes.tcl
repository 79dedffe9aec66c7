# Setup paths of a timing session within a margin of failing, each with the class of the trial table
# (runs/trial-6666.rst). Sourced at the end of a flat timing session or of a level's own session.

proc path_group_of_port {name} {
    switch -glob -- $name {
        desc* { return "descriptors, north edge" }
        res* { return "results, south edge" }
        bus_in* - bus_out* { return "frame bus, west and east edges" }
        h* { return "AHB, south edge" }
        tck - tms - tdi - tdo* - trst_n { return "TAP" }
        rst_n { return "core reset" }
        default { return "test ports" }
    }
}

# Lane and name within it, for flat names (u_laneN/...) and the lane's own
proc path_place {name level} {
    if {$level eq "acl_lane"} {
        return [list lane $name]
    }
    if {[regexp {^(u_lane\d)/(.*)$} $name -> lane inner]} {
        return [list $lane $inner]
    }
    return [list top $name]
}

proc path_class {start end launch capture level} {
    if {$launch ne $capture} {
        return "crossing, $launch to $capture"
    }
    lassign [path_place $start $level] start_part start_name
    lassign [path_place $end $level] end_part end_name
    set start_is_port [expr {[string first / $start] < 0 && [llength [get_ports -quiet $start]] > 0}]
    set end_is_port [expr {[string first / $end] < 0 && [llength [get_ports -quiet $end]] > 0}]

    if {$start_is_port && $start eq "rst_n"} {
        return "core reset from the pin"
    }
    if {$start_is_port} {
        if {$level eq "acl_lane"} {
            return "lane boundary, input ports"
        }
        return "die edge in, [path_group_of_port $start]"
    }
    if {$end_is_port} {
        if {$level eq "acl_lane"} {
            return "lane boundary, output ports"
        }
        return "die edge out, [path_group_of_port $end]"
    }
    if {$start_part ne $end_part} {
        if {$start_part eq "top"} {
            return "lane boundary, top to lane"
        }
        return "lane boundary, lane to top"
    }

    set side [expr {$end_part eq "top" ? "top" : "lane"}]
    if {[regexp {u_macro/[AB]_DOUT} $start_name]} {
        if {[string match u_bist* $end_name]} {
            return "BIST reads, $side"
        }
        return "SRAM reads, $side"
    }
    if {[regexp {u_macro/} $end_name]} {
        return "SRAM inputs, $side"
    }
    if {$side eq "lane"} {
        if {[regexp {^u_pass\.(c\d)_} $end_name -> stage]} {
            return "pass stage [string toupper $stage]"
        }
        if {[regexp {^(u_[a-z]+)[.]} $end_name -> unit]} {
            return "lane $unit"
        }
        return "lane registers"
    }
    if {[regexp {^u_update\.(u3_|u4_)} $end_name]} {
        return "update pipeline U3"
    }
    if {[regexp {^(u_[a-z_]+|g_lane\[\d\]\.u_[a-z]+)[.]} $end_name -> unit]} {
        regsub {g_lane\[\d\]} $unit {g_lane[*]} unit
        return "top $unit"
    }
    return "top registers"
}

proc write_path_classes {file scene level within} {
    set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $within]
    set table [open $file a]
    foreach path_end $ends {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set launch [get_property $path_end startpoint_clock]
        set capture [get_property $path_end endpoint_clock]
        set launch [expr {$launch eq "" ? "none" : [get_full_name $launch]}]
        set capture [expr {$capture eq "" ? "none" : [get_full_name $capture]}]
        set slack [get_property $path_end slack]
        puts $table [join [list $scene [path_class $start $end $launch $capture $level] \
            [format %.3f $slack] $start $end] \t]
    }
    close $table
    puts "path classes: [llength $ends] ends within $within ns in $scene"
}
