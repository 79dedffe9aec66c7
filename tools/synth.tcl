# Synthesis of one level, driven by the make include beside this script

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synthesis needs $name"
    }
    return $default
}

set top      [setting SYNTH_TOP]
set netlist  [setting SYNTH_NETLIST]
set stages   [setting SYNTH_STAGES]
set counts   [setting SYNTH_COUNTS]

# Libraries
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
read_lef [setting SYNTH_LEFS]
set_thread_count [setting THREADS 4]
set_dont_use [setting SYNTH_DONT_USE]

# Registers stay as written, so equivalence and the rtl check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set parameters {}
foreach assignment [setting SYNTH_PARAMETERS " "] {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}[setting SYNTH_FILES]
link_design $top

# Clock gates of the wrappers stay, also where an enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name == [setting SYNTH_CLOCK_GATE]"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# Both tie cells of a constant set in metal stay, the unused one too, and
# their value is not folded into the logic that reads it
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_tie*"]
if {[llength $ties] > 0} {
    set_dont_touch $ties
}

# An SDC may source files in the folders of SYNTH_SDC_DIR, such as the
# sign-off helpers and the core clock's file that both levels share
set sdc_folders {}
if {[info exists ::env(SYNTH_SDC_DIR)]} {
    foreach folder $::env(SYNTH_SDC_DIR) {
        lappend sdc_folders -read_dir $folder
    }
}
read_sdc {*}$sdc_folders [setting SYNTH_SDC]
synthesize -stages $stages

report_results
write_netlist $netlist
report_cell_usage -flat > $counts
report_design_area >> $counts
