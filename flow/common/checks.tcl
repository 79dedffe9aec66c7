# Stage checks that stop the flow

proc fail_stage {message} {
    puts "FLOW FAIL: $message"
    error $message
}

# A check of a list that counts into ::passed and ::failed
proc verdict {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

# Every supply pin of every instance on a supply net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        fail_stage "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Macros inside the core, on the manufacturing grid, fixed and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail_stage "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail_stage "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $step != 0 || $y % $step != 0} {
            fail_stage "macro $name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail_stage "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    return [llength $macros]
}

# Checks and reports that the tools add through FLOW_HOOKS, such as every end of
# a path timed; each hook sees the stage's report prefix in ::stage_prefix
proc run_hooks {stage} {
    set ::stage_prefix [file join [flow_setting FLOW_REPORTS] $stage]
    if {[info exists ::env(FLOW_HOOKS)]} {
        foreach hook $::env(FLOW_HOOKS) {
            source $hook
        }
    }
}
