# Hold buffers in the standard-cell area of one level, seen to fail on a netlist with every cell named hold* (run.sh selftest)

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "the hold share needs $name"
    }
    return $::env($name)
}

proc fail {text} {
    puts "HOLD FAIL: $text"
    exit 1
}

set level [setting HOLD_LEVEL]
set pattern [setting HOLD_PATTERN]
set limit [setting HOLD_LIMIT_PCT]

# Standard cells are those of the first library, by its own name
set cell_library [setting HOLD_CELL_LIB]
set file [open $cell_library r]
set head [read $file 20000]
close $file
if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> library_name]} {
    fail "no library name in $cell_library"
}
read_liberty $cell_library
foreach lib [setting HOLD_MACRO_LIBS] {
    read_liberty $lib
}
read_verilog [setting HOLD_NETLIST]
link_design [setting HOLD_DESIGN]

set standard {}
foreach cell [get_lib_cells $library_name/*] {
    dict set standard [get_name $cell] 1
}

# Fill, decap and antenna cells have no output and are left out of the area
set total 0.0
set hold 0.0
set hold_count 0
set not_buffers {}
set delay_elsewhere 0
set delay_elsewhere_area 0.0
set unknown {}
foreach instance [get_cells -hierarchical *] {
    if {[catch {get_property $instance liberty_cell} master] || $master in {"" NULL}} {
        lappend unknown [get_full_name $instance]
        continue
    }
    if {![dict exists $standard [get_name $master]]} {
        continue
    }
    set outputs [get_lib_pins -quiet -of_objects $master -filter "direction == output"]
    if {![llength $outputs]} {
        continue
    }
    set area [get_property $master area]
    set total [expr {$total + $area}]
    set name [get_full_name $instance]
    set leaf [lindex [split $name /] end]
    set buffer [get_property $master is_buffer]
    if {[string match $pattern $leaf]} {
        set hold [expr {$hold + $area}]
        incr hold_count
        if {!$buffer} {
            lappend not_buffers "$name ([get_name $master])"
        }
    } elseif {$buffer && [string match *dly* [get_name $master]]} {
        incr delay_elsewhere
        set delay_elsewhere_area [expr {$delay_elsewhere_area + $area}]
    }
}

if {[llength $unknown]} {
    fail "$level: [llength $unknown] instances have no library cell, such as [lindex $unknown 0]"
}
if {$total <= 0} {
    fail "$level: no standard cell in [setting HOLD_NETLIST]"
}
set share [expr {100.0 * $hold / $total}]
set report [open [setting HOLD_OUT] w]
puts $report [join [list level hold_cells hold_area_um2 cell_area_um2 share_pct limit_pct] \t]
puts $report [join [list $level $hold_count [format %.1f $hold] [format %.1f $total] [format %.2f $share] $limit] \t]
close $report

puts [format "hold %s: %d cells like %s, %.1f of %.1f um2 of standard cells, %.2f%% (limit %s%%)" \
    $level $hold_count $pattern $hold $total $share $limit]
if {$delay_elsewhere} {
    puts [format "hold %s: note: %d delay cells named otherwise (%.1f um2, %.2f%%) are not counted, such as port buffers that repair sized up" \
        $level $delay_elsewhere $delay_elsewhere_area [expr {100.0 * $delay_elsewhere_area / $total}]]
}

# A name that matches no buffer, or no name at all, means the cells were not told apart
if {!$hold_count} {
    fail "$level: no cell is named like $pattern"
}
if {[llength $not_buffers]} {
    fail "$level: [llength $not_buffers] cells named like $pattern are no buffers, such as [lindex $not_buffers 0]"
}
if {$share > $limit} {
    fail "$level: hold buffers [format %.2f $share]% of cell area, above $limit%"
}
puts "HOLD PASS: $level"
