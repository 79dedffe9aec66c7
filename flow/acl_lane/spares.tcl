# Spare cell groups of the lane, placed after the first placement

source [file join $flow_dir common spares.tcl]

set block [ord::get_db_block]

# Groups near the SRAM pin channels get four delay cells, because hold
# repair into an SRAM input takes the most. The rule ways' channel is 20 rows
# high, 16 of them bands of read registers, and the rule write staging fills
# the rest, so the grid puts no group in it. The descriptor and state
# channel, 48 rows high, holds the pass pipeline and takes groups between its
# bands.
set delay_boxes {}
set keepout_boxes {}
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [instances_of_master $master]]
    if {[llength $pair] != 2} {
        fail_stage "spares: [llength $pair] memories of $master, not a pair"
    }
    lassign $pair lower upper
    set x0 [[$lower getBBox] xMin]
    set x1 [[$lower getBBox] xMax]
    set y0 [[$lower getBBox] yMax]
    set y1 [[$upper getBBox] yMin]
    if {[string match *256x64* $master]} {
        set rule_channel [list $x0 $y0 $x1 $y1]
        set rule_band [lindex [[$block findRegion "[lindex [split [$lower getName] .] 0]_read"] getBoundaries] 0]
        lappend keepout_boxes $rule_channel
        lappend delay_boxes $rule_channel
        set mouth [dbu 100]
        lappend delay_boxes [list [expr {$x0 - $mouth}] [expr {$y0 - [dbu 20]}] $x0 [expr {$y1 + [dbu 20]}]]
        lappend delay_boxes [list $x1 [expr {$y0 - [dbu 20]}] [expr {$x1 + $mouth}] [expr {$y1 + [dbu 20]}]]
    } else {
        lappend delay_boxes [list $x0 [expr {$y0 - [dbu 20]}] $x1 [expr {$y1 + [dbu 20]}]]
    }
}

# Points at most 190 um apart on lines at most 160 um apart, every other line
# offset by half a pitch, put every point of the core within 100 um of a group
set pitch_x [dbu 190]
set pitch_y [dbu 160]
set reach [dbu 80]

# A point whose group would be the first within 100 um of fewer than 50
# placed cells gets none, since its neighbours reach those few a little farther
set min_cells 50
set reports [flow_setting FLOW_REPORTS]
spare_place_groups $pitch_x $pitch_y $reach 0 *_read $keepout_boxes clk scan_en $delay_boxes $min_cells [file join $reports spares.tsv]

# The rule ways' channel fills up only after the first placement, so the
# grid finds few cells there. Its staging rows overflow from the east mouth
# towards the scheduler, and repair adds buffers in both places. The channel
# gets a line of groups of its own, at most pitch_x apart, in the row that
# straddles the top edge of rule1's read band and the band's last row, which
# the placer leaves empty: neither the read registers nor the staging logic
# take a row across the band's edge, and the read registers keep to the rows
# nearer their pins. Each mouth gets
# a group as well. No region is kept clear here, since the line stands in
# rule1's band; the rest of the channel is kept clear by box.
lassign $rule_channel x0 y0 x1 y1
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [$rule_band yMax]
set free_y0 [[$block getCoreArea] yMin]
set free_y0 [expr {$free_y0 + (($band_top - $free_y0) / $height - 1) * $height}]
set free_y1 [expr {$free_y0 + 2 * $height}]
set channel_keepouts [list [list $x0 $y0 $x1 $free_y0] [list $x0 $free_y1 $x1 $y1]]

set points {}
set count [expr {int(ceil(double($x1 - $x0) / $pitch_x))}]
for {set index 0} {$index < $count} {incr index} {
    lappend points [list [expr {round($x0 + ($index + 0.5) * ($x1 - $x0) / double($count))}] [expr {$free_y0 + $height}]]
}
set mouth_y [expr {($y0 + $y1) / 2}]
lappend points [list [expr {$x0 - $mouth / 2}] $mouth_y] [list [expr {$x1 + $mouth / 2}] $mouth_y]
spare_place_points $points $reach 0 {} $channel_keepouts clk scan_en $delay_boxes [file join $reports spares.tsv]
spare_report [file join $reports 4_spares.txt]
