# Buffer tree of the core reset, built by location
#
# In capture the core reset runs from the rst_n pin through the test bypass in
# the middle of the spine to about 210 register reset pins spread over the
# spine's width and to the four lanes' rst_n pins, within half a cycle (the
# port budget takes the other half). Left to timing repair, the net grew
# chains of up to 15 small buffers, and the recovery checks at the spine's ends
# missed by 0.4 ns at global route. Here the sinks are split in halves across
# the longer side of their box until each group has at most eight (the
# library's fanout limit), and a buffer goes to the middle of each group. The
# levels above are binary, so that each of their nets joins one driver to two
# loads and repair puts evenly spaced repeaters on its long wires, where a net
# with many far loads came out as a chain of repeaters through every branch.

# Net of the bypass mux, found from the synchronizer's output through any
# buffers that placement put between them
proc reset_tree_root {} {
    set block [ord::get_db_block]
    set second [$block findInst {u_reset_sync.second$_DFF_PN0_}]
    if {$second eq "NULL"} {
        error "reset tree: no register u_reset_sync.second"
    }
    set nets [list [[$second findITerm Q] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_mux2_* $master] || [string match sg13g2_buf_* $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            if {[string match sg13g2_mux2_* $master]} {
                                return [$output getNet]
                            }
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    error "reset tree: no bypass mux behind u_reset_sync.second"
}

proc reset_tree_buffers {root} {
    set buffers {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend buffers [$inst getName]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $buffers
}

# Groups of at most $size items {iterm x y}, by halves across the longer side
proc reset_tree_split {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    # Halves that are whole multiples of the group size where they can be,
    # so that the groups come out full
    set count [llength $sorted]
    set groups [expr {($count + $size - 1) / $size}]
    set half [expr {($groups / 2) * $size}]
    if {$half == 0 || $half >= $count} {
        set half [expr {$count / 2}]
    }
    return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [reset_tree_split [lrange $sorted $half end] $size]]
}

proc build_reset_tree {{root ""} {prefix reset_tree} {fanout 8} {upper_fanout 2} {cell sg13g2_buf_8}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$root eq ""} {
        set root [reset_tree_root]
    }

    # Start from the bare net: the buffers that synthesis and repair put there go
    set old [reset_tree_buffers $root]
    if {[llength $old] > 0} {
        remove_buffers {*}$old
    }
    set left [reset_tree_buffers $root]
    if {[llength $left] > 0} {
        puts "reset tree: [llength $left] buffers stay as sinks: $left"
    }

    set items {}
    set lane_pins {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend lane_pins $iterm
            continue
        }
        set box [$iterm getBBox]
        lappend items [list $iterm [$box xCenter] [$box yCenter]]
    }
    set sinks [llength $items]
    set level 0
    set added 0
    set size $fanout
    while {[llength $items] > $size} {
        incr level
        set next {}
        set number 0
        foreach group [reset_tree_split $items $size] {
            set name "${prefix}_${level}_$number"
            set net [odb::dbNet_create $block "${name}_net"]
            set buffer [odb::dbInst_create $block $master $name]
            set x 0
            set y 0
            foreach item $group {
                lassign $item iterm ix iy
                $iterm disconnect
                $iterm connect $net
                set x [expr {$x + $ix}]
                set y [expr {$y + $iy}]
            }
            set x [expr {round($x / [llength $group])}]
            set y [expr {round($y / [llength $group])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $net
            set input [$buffer findITerm A]
            $input connect $root
            lappend next [list $input $x $y]
            incr number
            incr added
        }
        set items $next
        set size $upper_fanout
    }

    # The lanes' pins come straight off the bypass, each behind a buffer of
    # its own beside the mux: inside a lane the reset still crosses the lane's
    # own tree, in the 2.275 ns that the lane's budget leaves it, where a top
    # register is the end of its path. Under the tree's levels, a lane pin on
    # a leaf with top registers missed capture setup by up to 0.2 ns.
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] root_x root_y
        }
    }
    foreach iterm $lane_pins {
        set name "reset_lane_[[$iterm getInst] getName]"
        set net [odb::dbNet_create $block "${name}_net"]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root
        $buffer setLocation $root_x $root_y
        $buffer setPlacementStatus PLACED
        incr added
    }
    global_connect
    puts "$prefix: [llength $old] buffers taken out; $sinks sinks under [expr {$added - [llength $lane_pins]}] buffers in $level levels,\
        [llength $lane_pins] lane pins on buffers of their own"
}
