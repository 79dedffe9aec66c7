# Setup paths of one level's saved stage in one mode at the slow corner, by class (make path-classes)

set level $::env(CLASSES_LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    error "path classes read placed stages, and [flow_setting FLOW_INPUT] is routed"
}
estimate_parasitics -placement

source [file join [file dirname [info script]] path_classes.tcl]
write_path_classes [flow_setting CLASSES_FILE] [flow_setting CLASSES_SCENE] $level [flow_setting CLASSES_WITHIN]
run_hooks [file rootname [file tail [flow_setting CLASSES_FILE]]].[flow_setting CLASSES_SCENE]
