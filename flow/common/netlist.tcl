# Netlist edits for equivalence runs: tclsh flow/common/netlist.tcl PROC ARGS

# A copy of a netlist in which the named outputs of the top become wires, so
# that the scan outputs can be left out of an equivalence check.
proc drop_outputs {source target top ports} {
    set file [open $source r]
    set text [read $file]
    close $file

    set start [string first "module $top" $text]
    if {$start < 0} {
        error "no module $top in $source"
    }
    set header_end [string first ";" $text $start]
    set header [string range $text $start $header_end]
    foreach port $ports {
        if {![regsub "(\\(|,)\\s*$port\\s*(,|\\))" $header {\1\2} header]} {
            error "no port $port in the header of $top"
        }
        regsub -all {,\s*,} $header {,} header
        regsub {\(\s*,} $header {(} header
        regsub {,\s*\)} $header {)} header
    }
    set text [string replace $text $start $header_end $header]
    foreach port $ports {
        if {![regsub "\\n(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "\n\\1wire\\2 $port;" text]} {
            error "no output declaration of $port in $top"
        }
    }

    set file [open $target w]
    puts -nonewline $file $text
    close $file
}

# A copy of a netlist in which each lockup latch named like the pattern is a
# buffer from D to Q. The latches sit only on scan paths, which a held scan
# enable leaves unread, and a latch on a clock has no partner in the RTL.
proc bypass_latches {source target pattern} {
    set file [open $source r]
    set text [read $file]
    close $file

    set expression [string cat {sg13g2_dllrq_1\s+(} $pattern {)\s*\(([^;]*)\);}]
    set count 0
    set result {}
    set position 0
    while {[regexp -indices -start $position $expression $text match name pins]} {
        set pin_text [string range $text {*}$pins]
        if {![regexp {\.D\(([^()]*(\([^()]*\))?[^()]*)\)} $pin_text -> data] ||
            ![regexp {\.Q\(([^()]*(\([^()]*\))?[^()]*)\)} $pin_text -> output]} {
            error "lockup latch [string range $text {*}$name] has no D or Q"
        }
        append result [string range $text $position [expr {[lindex $match 0] - 1}]]
        append result "sg13g2_buf_1 [string range $text {*}$name] (.A($data), .X($output));"
        set position [expr {[lindex $match 1] + 1}]
        incr count
    }
    append result [string range $text $position end]
    if {$count == 0} {
        error "no lockup latch like $pattern in $source"
    }

    set file [open $target w]
    puts -nonewline $file $result
    close $file
}

# A copy of a netlist in which pins of instances are connected anew, each
# given as instance, pin and the connection in Verilog, such as the port bits
# that the RTL wires to a block's scan input in place of the layout's segment
proc reconnect_pins {source target connections} {
    set file [open $source r]
    set text [read $file]
    close $file

    foreach {instance pin connection} $connections {
        set start [string first " $instance (" $text]
        if {$start < 0} {
            error "no instance $instance in $source"
        }
        set end [string first ");\n" $text $start]
        set body [string range $text $start $end]
        set expression [string cat {\.} $pin {\((\{[^{}]*\}|[^(){}]*)\)}]
        if {![regsub $expression $body ".$pin\($connection\)" body]} {
            error "instance $instance has no pin $pin in $source"
        }
        set text [string replace $text $start $end $body]
    }

    set file [open $target w]
    puts -nonewline $file $text
    close $file
}

if {[info exists argv0] && [file tail $argv0] eq "netlist.tcl"} {
    [lindex $argv 0] {*}[lrange $argv 1 end]
}
