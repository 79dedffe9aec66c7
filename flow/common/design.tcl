# Reading and saving a stage

proc flow_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "the flow needs $name"
    }
    return $::env($name)
}

# One corner from FLOW_LIBS, or each corner of FLOW_CORNERS from its own
# FLOW_LIBS_<corner>
proc read_libraries {} {
    foreach lef [flow_setting FLOW_LEFS] {
        read_lef $lef
    }
    if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
        define_corners {*}$::env(FLOW_CORNERS)
        foreach corner $::env(FLOW_CORNERS) {
            foreach lib [flow_setting FLOW_LIBS_$corner] {
                read_liberty -corner $corner $lib
            }
        }
        return
    }
    foreach lib [flow_setting FLOW_LIBS] {
        read_liberty $lib
    }
}

proc read_constraints {} {
    foreach sdc [flow_setting FLOW_SDC] {
        read_sdc $sdc
    }
    source [file join [flow_setting PLATFORM_DIR] setRC.tcl]
    if {[info exists ::layout_max_transition]} {
        set_max_transition $::layout_max_transition [current_design]
    }
}

proc save_stage {name} {
    set results [flow_setting FLOW_RESULTS]
    write_db [file join $results $name.odb]
    write_def [file join $results $name.def]
}

proc instances_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc instance_named {instances pattern} {
    set matches {}
    foreach inst $instances {
        if {[string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "expected one instance like $pattern, found [llength $matches]"
    }
    return [lindex $matches 0]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Buffers of synthesis that touch no port. A plain remove_buffers also takes
# out the buffers at ports, and joins every port of one constant to one net.
proc remove_inner_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isFixed]} {
            continue
        }
        set at_port 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                set at_port 1
            }
        }
        if {!$at_port} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    return [llength $names]
}

# Wire capacitance at each corner against the nominal extraction. Sign-off
# reads the kit's rules 12% over nominal at the slow corner and 12% under at
# the fast one, so the flow times its extracted wires the same way.
set ::wire_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# A copy of a SPEF file with its capacitance scaled for one corner
proc corner_spef {spef corner} {
    set copy [file rootname $spef].$corner.spef
    set file [open $spef r]
    set text [read $file]
    close $file
    set scale [dict get $::wire_capacitance_scale $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
        error "no capacitance unit of 1 PF in $spef"
    }
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

# Parasitics of a SPEF file for every corner of the session, or for the one
# corner that FLOW_CORNER names
proc read_wires {spef} {
    if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
        foreach corner $::env(FLOW_CORNERS) {
            read_spef -corner $corner [corner_spef $spef $corner]
        }
    } else {
        read_spef [corner_spef $spef [flow_setting FLOW_CORNER]]
    }
}

# Parasitics of the routed wires, written as SPEF and read back for timing
proc extract_wires {spef} {
    extract_parasitics -ext_model_file [file join [flow_setting PLATFORM_DIR] IHP_rcx_patterns.rules]
    write_spef $spef
    read_wires $spef
}
