# Abstract and timing views of the lane for the top, one corner a session

source [file join [file dirname [info script]] setup.tcl]

set results [flow_setting FLOW_RESULTS]

# Parasitics of the saved stage: its extraction once routed, estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_wires [file rootname [flow_setting FLOW_INPUT]].spef
} else {
    estimate_parasitics -placement
}

if {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB)} {
    set corner [flow_setting FLOW_CORNER]
    write_timing_model -library_name acl_lane_$corner -cell_name acl_lane [file join $results acl_lane_$corner.lib]
}

# Metal1 to Metal5 are blocked over the whole lane. TopMetal1 is left open
# between the supply straps, because the top routes across the lane there.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    set lef $::env(VIEW_LEF)
    write_abstract_lef -bloat_occupied_layers $lef.tmp
    set file [open $lef.tmp r]
    set text [read $file]
    close $file
    set obstructions [string first "\n  OBS\n" $text]
    set tail [string range $text $obstructions end]
    if {$obstructions < 0 || ![regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT [^;]*;} $tail {} tail]} {
        fail_stage "abstract: no TopMetal1 obstruction to open"
    }
    set text [string replace $text $obstructions end $tail]
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    file delete $lef.tmp
}
