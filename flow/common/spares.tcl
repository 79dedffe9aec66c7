# Spare cell groups for changes in metal only
#
# A group is two rows of cells side by side. Every logic input, and the
# diode's pin, sits on a tie net of its own group, and every output is open,
# so a change in metal can free any of them. An open diode pin would stop a
# netlist from linking. The flop is an ordinary sink of the clock tree and joins a
# scan chain at stitching, with D and RESET_B tied.

# Cells of each row of a group, west to east: instance kind and master
set spare_row_flop {
    flop    sg13g2_sdfrbp_1
    mux2    sg13g2_mux2_1
    xor2    sg13g2_xor2_1
    a21oi   sg13g2_a21oi_1
    o21ai   sg13g2_o21ai_1
    tielo_0 sg13g2_tielo
}
set spare_row_gates {
    inv_1   sg13g2_inv_1
    inv_4   sg13g2_inv_4
    buf_1   sg13g2_buf_1
    buf_4   sg13g2_buf_4
    nand2   sg13g2_nand2_1
    nor2    sg13g2_nor2_1
    diode   sg13g2_antennanp
    tielo_1 sg13g2_tielo
    tiehi_0 sg13g2_tiehi
}

# Tie net of every spare input, at most eight loads a tie cell
set spare_ties {
    flop/D low_0   mux2/A0 low_0  mux2/A1 low_0  mux2/S low_0
    xor2/A low_0   xor2/B low_0   a21oi/A1 low_0 a21oi/A2 low_0
    a21oi/B1 low_1 o21ai/A1 low_1 o21ai/A2 low_1 o21ai/B1 low_1
    inv_1/A low_1  inv_4/A low_1  buf_1/A low_1  buf_4/A low_1
    nand2/A high_0 nand2/B high_0 nor2/A high_0  nor2/B high_0
    flop/RESET_B high_0 diode/A high_0
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail_stage "spares: no master $name"
    }
    return $master
}

# Rows of one group: the gate row gets the delay cells, two or four. With
# four, the tie-high cell would drive nine inputs, so a second one drives the
# last two delay cells.
proc spare_rows {delays} {
    set gates $::spare_row_gates
    for {set index 0} {$index < $delays} {incr index} {
        set gates [linsert $gates 12 dly_$index sg13g2_dlygate4sd3_1]
    }
    if {$delays > 2} {
        lappend gates tiehi_1 sg13g2_tiehi
    }
    return [list $::spare_row_flop $gates]
}

proc spare_row_width {row} {
    set width 0
    foreach {kind master} $row {
        incr width [[spare_master $master] getWidth]
    }
    return $width
}

# Occupancy of the placed cells, in bins of one row by eight sites
proc spare_occupancy {} {
    global spare_bin_x spare_bin_y spare_used
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set spare_bin_x [expr {8 * [$site getWidth]}]
    set spare_bin_y [$site getHeight]
    array unset spare_used
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        spare_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc spare_mark {x0 y0 x1 y1} {
    global spare_bin_x spare_bin_y spare_used
    for {set by [expr {$y0 / $spare_bin_y}]} {$by * $spare_bin_y < $y1} {incr by} {
        set overlap_y [expr {min($y1, ($by + 1) * $spare_bin_y) - max($y0, $by * $spare_bin_y)}]
        for {set bx [expr {$x0 / $spare_bin_x}]} {$bx * $spare_bin_x < $x1} {incr bx} {
            set overlap_x [expr {min($x1, ($bx + 1) * $spare_bin_x) - max($x0, $bx * $spare_bin_x)}]
            set area [expr {double($overlap_x) * $overlap_y}]
            if {[info exists spare_used($bx,$by)]} {
                set spare_used($bx,$by) [expr {$spare_used($bx,$by) + $area}]
            } else {
                set spare_used($bx,$by) $area
            }
        }
    }
}

proc spare_overlap {x0 y0 x1 y1} {
    global spare_bin_x spare_bin_y spare_used
    set total 0.0
    for {set by [expr {$y0 / $spare_bin_y}]} {$by * $spare_bin_y < $y1} {incr by} {
        for {set bx [expr {$x0 / $spare_bin_x}]} {$bx * $spare_bin_x < $x1} {incr bx} {
            if {[info exists spare_used($bx,$by)]} {
                set total [expr {$total + $spare_used($bx,$by)}]
            }
        }
    }
    return $total
}

# Boxes that no spare may touch: macros with their halo, the placement
# regions named and groups already placed
proc spare_keepouts {halo {regions *}} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach region [$block getRegions] {
        if {![string match $regions [$region getName]]} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spare_clear {keepouts x0 y0 x1 y1} {
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Rows by their lower edge, each with its site span
proc spare_row_spans {} {
    set spans {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $spans
}

proc spare_row_at {spans y x0 x1} {
    if {![dict exists $spans $y]} {
        return ""
    }
    foreach span [dict get $spans $y] {
        lassign $span row_x0 row_x1 orient step
        if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $row_x0) % $step == 0} {
            return $orient
        }
    }
    return ""
}

# The free place nearest to (x, y) for a box of the given rows and width:
# least overlap with placed cells, then least distance, on whole sites of
# rows that reach across the box
proc spare_find_place {x y widths reach keepouts spans} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set height [$site getHeight]
    set count [llength $widths]
    set width [tcl::mathfunc::max {*}$widths]
    set core [$block getCoreArea]
    set best ""
    set best_cost ""
    set row_base [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
    for {set dy [expr {-($reach / $height) * $height}]} {$dy <= $reach} {incr dy $height} {
        set y0 [expr {$row_base + $dy}]
        set y1 [expr {$y0 + $count * $height}]
        if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
            continue
        }
        for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx [expr {4 * $step}]} {
            set x0 [expr {[$core xMin] + (($x - $width / 2 + $dx - [$core xMin]) / $step) * $step}]
            set x1 [expr {$x0 + $width}]
            if {![spare_clear $keepouts $x0 $y0 $x1 $y1]} {
                continue
            }
            set orients {}
            for {set index 0} {$index < $count} {incr index} {
                lappend orients [spare_row_at $spans [expr {$y0 + $index * $height}] $x0 $x1]
            }
            if {[lsearch $orients ""] >= 0} {
                continue
            }
            set distance [expr {hypot($x0 + $width / 2 - $x, $y0 + $count * $height / 2 - $y)}]
            set cost [expr {[spare_overlap $x0 $y0 $x1 $y1] / ($step * $height) + 4.0 * $distance / [dbu 1.0]}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $x0 $y0 $orients]
            }
        }
    }
    return $best
}

proc spare_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# One group at a place found by spare_find_place
proc spare_make_group {group place rows clock_net enable_net} {
    global spare_ties
    set block [ord::get_db_block]
    lassign $place x0 y0 orients
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set made {}
    foreach row $rows orient $orients {
        set x $x0
        foreach {kind master_name} $row {
            set master [spare_master $master_name]
            set inst [odb::dbInst_create $block $master "spare_${group}_$kind"]
            $inst setOrient $orient
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            dict set made $kind $inst
            incr x [$master getWidth]
        }
        incr y0 $height
    }

    # Tie cells and their nets
    foreach {kind inst} $made {
        if {[regexp {^tie(lo|hi)_(\d+)$} $kind -> level index]} {
            set net [spare_net "spare_${group}_[expr {$level eq "lo" ? "low" : "high"}]_$index"]
            [$inst findITerm [expr {$level eq "lo" ? "L_LO" : "L_HI"}]] connect $net
        }
    }
    foreach {pin tie} $spare_ties {
        lassign [split $pin /] kind terminal
        [[dict get $made $kind] findITerm $terminal] connect [spare_net "spare_${group}_$tie"]
    }
    foreach kind [dict keys $made dly_*] {
        set tie [expr {$kind in {dly_2 dly_3} ? "high_1" : "high_0"}]
        [[dict get $made $kind] findITerm A] connect [spare_net "spare_${group}_$tie"]
    }

    # The flop on the clock tree and the scan enable
    set flop [dict get $made flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $enable_net

    # Repair leaves the group alone. The flop stays open to stitching and the
    # clock tree, and is closed once the tree is built.
    foreach {kind inst} $made {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match "spare_${group}_*" [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    return $made
}

# Spare flops closed to repair, once stitched and on the clock tree
proc spare_protect_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spares: $count spare flops closed to repair"
}

# Box around every row
proc spare_rows_box {} {
    set rows [[ord::get_db_block] getRows]
    set box [[lindex $rows 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach row $rows {
        set box [$row getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Placed cells in buckets of 100 um, for the cover of each group
proc spare_cell_buckets {} {
    global spare_bucket spare_cell_x spare_cell_y spare_covered
    array unset spare_bucket
    array unset spare_covered
    set spare_cell_x {}
    set spare_cell_y {}
    set size [dbu 100]
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE" ||
            [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [spare_centre $inst] x y
        lappend spare_cell_x $x
        lappend spare_cell_y $y
        lappend spare_bucket([expr {$x / $size}],[expr {$y / $size}]) $index
        incr index
    }
    return $index
}

# Cells within the radius of a point that no group covers yet; with mark,
# they count as covered from now on
proc spare_cover {x y radius {mark 0}} {
    global spare_bucket spare_cell_x spare_cell_y spare_covered
    set size [dbu 100]
    set reach [expr {$radius / $size + 1}]
    set found 0
    for {set bx [expr {$x / $size - $reach}]} {$bx <= $x / $size + $reach} {incr bx} {
        for {set by [expr {$y / $size - $reach}]} {$by <= $y / $size + $reach} {incr by} {
            if {![info exists spare_bucket($bx,$by)]} {
                continue
            }
            foreach index $spare_bucket($bx,$by) {
                if {[info exists spare_covered($index)]} {
                    continue
                }
                if {hypot([lindex $spare_cell_x $index] - $x, [lindex $spare_cell_y $index] - $y) <= $radius} {
                    incr found
                    if {$mark} {
                        set spare_covered($index) 1
                    }
                }
            }
        }
    }
    return $found
}

# Groups on a staggered grid over the rows, at most the given pitch apart:
# every other line is offset by half a pitch and has a point at each end. A
# point gets a group only where the group, at the free place nearest to the
# point, is the first within 100 um of at least min_cells placed cells. No
# group touches a macro, a region named by the pattern regions or a box of
# keepout_boxes. So
# points over empty rows, and points that a macro pushes next to another
# group, get none. Groups whose point falls in a box of $delay_boxes get four
# delay cells, the others two.
proc spare_place_groups {pitch_x pitch_y reach halo regions keepout_boxes clock_port enable_port delay_boxes min_cells report} {
    set block [ord::get_db_block]
    lassign [spare_rows_box] core_x0 core_y0 core_x1 core_y1
    set clock_net [[$block findBTerm $clock_port] getNet]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set spans [spare_row_spans]
    set keepouts [concat [spare_keepouts $halo $regions] $keepout_boxes]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    spare_occupancy
    set cells [spare_cell_buckets]

    set group 0
    set skipped 0
    set redundant 0
    set file [open $report w]
    puts $file "# group\tx_um\ty_um\tdelay_cells\tcells\tnewly_covered"
    set lines [expr {int(ceil(double($core_y1 - $core_y0) / $pitch_y))}]
    set columns [expr {int(ceil(double($core_x1 - $core_x0) / $pitch_x))}]
    set step_y [expr {($core_y1 - $core_y0) / double($lines)}]
    set step_x [expr {($core_x1 - $core_x0) / double($columns)}]
    for {set line 0} {$line < $lines} {incr line} {
        set y [expr {round($core_y0 + ($line + 0.5) * $step_y)}]
        set odd [expr {$line % 2}]
        for {set column 0} {$column < $columns + $odd} {incr column} {
            set x [expr {round($core_x0 + ($column + ($odd ? 0.0 : 0.5)) * $step_x)}]
            set delays 2
            foreach box $delay_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                    set delays 4
                }
            }
            set rows [spare_rows $delays]
            set widths [lmap row $rows {spare_row_width $row}]
            set place [spare_find_place $x $y $widths $reach $keepouts $spans]
            if {$place eq ""} {
                incr skipped
                continue
            }
            lassign $place x0 y0
            set x1 [expr {$x0 + [tcl::mathfunc::max {*}$widths]}]
            set y1 [expr {$y0 + [llength $rows] * $height}]
            set centre_x [expr {($x0 + $x1) / 2}]
            set centre_y [expr {($y0 + $y1) / 2}]
            set new [spare_cover $centre_x $centre_y [dbu 100]]
            if {$new < $min_cells} {
                incr redundant
                continue
            }
            spare_cover $centre_x $centre_y [dbu 100] 1
            set made [spare_make_group $group $place $rows $clock_net $enable_net]
            lappend keepouts [list $x0 $y0 $x1 $y1]
            puts $file [format "%d\t%.2f\t%.2f\t%d\t%d\t%d" $group [microns $centre_x] [microns $centre_y] \
                $delays [dict size $made] $new]
            incr group
        }
    }
    set uncovered [expr {$cells - [array size ::spare_covered]}]
    puts $file "# $group groups, $skipped points without room, $redundant points with fewer than $min_cells new cells, $uncovered of $cells placed cells beyond 100 um"
    close $file
    puts "spares: $group groups, $skipped points without room, $redundant with fewer than $min_cells new cells,\
        $uncovered of $cells placed cells beyond 100 um of a group"
    return $group
}

# Box of every spare group placed, by group number
proc spare_group_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_\S+$} [$inst getName] -> group]} {
            continue
        }
        set box [$inst getBBox]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Groups at given points, after the grid's and numbered on from them, for
# places that fill only after the first placement (logic that overflows a
# channel, repair buffers), where the grid's count of placed cells finds too
# few. A point needs no count, but gets no group where one already stands
# within reach of it. Each group goes to the free place nearest to its point,
# as on the grid, and the cover count of spare_place_groups goes on.
proc spare_place_points {points reach halo regions keepout_boxes clock_port enable_port delay_boxes report} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set spans [spare_row_spans]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set placed [spare_group_boxes]
    set keepouts [concat [spare_keepouts $halo $regions] $keepout_boxes [dict values $placed]]
    set group [expr {[dict size $placed] == 0 ? 0 : [tcl::mathfunc::max {*}[dict keys $placed]] + 1}]

    set made 0
    set beside 0
    set skipped 0
    set file [open $report a]
    foreach point $points {
        lassign $point x y
        set near 0
        foreach box [dict values $placed] {
            lassign $box x0 y0 x1 y1
            if {hypot(($x0 + $x1) / 2 - $x, ($y0 + $y1) / 2 - $y) <= $reach} {
                set near 1
            }
        }
        if {$near} {
            incr beside
            continue
        }
        set delays 2
        foreach box $delay_boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                set delays 4
            }
        }
        set rows [spare_rows $delays]
        set widths [lmap row $rows {spare_row_width $row}]
        set place [spare_find_place $x $y $widths $reach $keepouts $spans]
        if {$place eq ""} {
            incr skipped
            continue
        }
        lassign $place x0 y0
        set x1 [expr {$x0 + [tcl::mathfunc::max {*}$widths]}]
        set y1 [expr {$y0 + [llength $rows] * $height}]
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        set new [spare_cover $centre_x $centre_y [dbu 100] 1]
        set cells [spare_make_group $group $place $rows $clock_net $enable_net]
        lappend keepouts [list $x0 $y0 $x1 $y1]
        dict set placed $group [list $x0 $y0 $x1 $y1]
        puts $file [format "%d\t%.2f\t%.2f\t%d\t%d\t%d" $group [microns $centre_x] [microns $centre_y] \
            $delays [dict size $cells] $new]
        incr group
        incr made
    }
    set total [llength $::spare_cell_x]
    set uncovered [expr {$total - [array size ::spare_covered]}]
    puts $file "# $made groups at given points, $beside points beside a group, $skipped points without room, $uncovered of $total placed cells beyond 100 um"
    close $file
    puts "spares: $made groups at given points, $beside beside a group, $skipped without room,\
        $uncovered of $total placed cells beyond 100 um of a group"
    return $made
}

# A pair of tie cells of a constant set in metal, placed beside the flop that
# captures it, fixed and left alone
proc spare_place_pair {cells flop} {
    set block [ord::get_db_block]
    set widths [list [tcl::mathop::+ 0 {*}[lmap cell $cells {[$cell getMaster] getWidth}]]]
    lassign [spare_centre $flop] x y
    set place [spare_find_place $x $y $widths [dbu 20] [spare_keepouts [dbu 2]] [spare_row_spans]]
    if {$place eq ""} {
        fail_stage "spares: no room beside [$flop getName] for [lmap cell $cells {$cell getName}]"
    }
    lassign $place x0 y0 orients
    foreach cell $cells {
        $cell setOrient [lindex $orients 0]
        $cell setLocation $x0 $y0
        $cell setPlacementStatus FIRM
        incr x0 [[$cell getMaster] getWidth]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $net setDoNotTouch 1
            }
        }
        $cell setDoNotTouch 1
    }
    set box [$flop getBBox]
    spare_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Counts, area and the distance from every functional cell to its nearest group
proc spare_report {report} {
    set block [ord::get_db_block]
    set spare_area 0
    set spare_cells 0
    set cell_area 0
    set kinds {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [string match sg13g2_fill* [$master getName]] ||
            [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[regexp {^spare_\d+_\S+$} [$inst getName]]} {
            incr spare_cells
            set spare_area [expr {$spare_area + $area}]
            dict incr kinds [$master getName]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set centres [lmap {group box} [spare_group_boxes] {
        lassign $box x0 y0 x1 y1
        list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set worst 0.0
    set over 0
    set functional 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]] ||
            [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        incr functional
        lassign [spare_centre $inst] x y
        set nearest ""
        foreach centre $centres {
            set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) / $scale}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
        }
        if {$nearest > 100.0} {
            incr over
        }
    }
    set file [open $report w]
    puts $file [format "groups %d" [llength $centres]]
    puts $file [format "spare_cells %d" $spare_cells]
    puts $file [format "spare_area_um2 %.1f" [expr {$spare_area / $scale / $scale}]]
    puts $file [format "functional_cell_area_um2 %.1f" [expr {$cell_area / $scale / $scale}]]
    puts $file [format "spare_share_pct %.2f" [expr {100.0 * $spare_area / $cell_area}]]
    puts $file [format "functional_cells %d" $functional]
    puts $file [format "farthest_cell_um %.1f" $worst]
    puts $file [format "cells_over_100um %d" $over]
    dict for {master count} $kinds {
        puts $file "master $master $count"
    }
    close $file
    puts "spares: [llength $centres] groups, $spare_cells cells, farthest functional cell [format %.1f $worst] um from a group"
}

# Every spare as placed: its master, fixed and closed to repair, each logic
# input and the diode on a tie net of its group, each logic output open, and
# the flop on a clock, the scan enable and a chain
proc spare_check {} {
    set block [ord::get_db_block]
    set masters {}
    foreach row [spare_rows 4] {
        foreach {kind master} $row {
            dict set masters $kind $master
        }
    }
    # A change in metal names the spare cells that it wires into the function
    # in the file FLOW_SPARES_USED; their pins are no longer held to the ties
    set used {}
    if {[info exists ::env(FLOW_SPARES_USED)] && $::env(FLOW_SPARES_USED) ne ""} {
        set file [open $::env(FLOW_SPARES_USED) r]
        set used [split [string trim [read $file]] \n]
        close $file
    }
    set faults {}
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> group kind]} {
            continue
        }
        incr count
        set name [$inst getName]
        if {![dict exists $masters $kind] || [[$inst getMaster] getName] ne [dict get $masters $kind]} {
            lappend faults "$name is [[$inst getMaster] getName]"
        }
        if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
            lappend faults "$name is [$inst getPlacementStatus], do-not-touch [$inst isDoNotTouch]"
        }
        if {$name in $used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {$kind eq "flop" && $pin in {CLK SCE SCD Q}} {
                if {$net eq "NULL"} {
                    lappend faults "$name/$pin open"
                }
            } elseif {[string match tie* $kind] || [$iterm isInputSignal]} {
                if {![regexp "^spare_${group}_(low|high)_\\d+\$" $net_name]} {
                    lappend faults "$name/$pin on '$net_name'"
                }
            } elseif {$net ne "NULL"} {
                lappend faults "$name/$pin drives $net_name"
            }
        }
    }
    if {$count == 0} {
        fail_stage "spares: no spare cells"
    }
    if {[llength $faults] > 0} {
        fail_stage "spares: [llength $faults] faults, [lrange $faults 0 9]"
    }
    puts "spares: $count spare cells as placed, [llength $used] of them used by a change in metal, the others with inputs tied and outputs open"
}
