# Spare cell groups of the lane, placed after the first placement

source [file join $flow_dir common spares.tcl]

set block [ord::get_db_block]

# Groups near the SRAM pin channels get four delay cells, because hold
# repair into an SRAM input takes the most. The rule ways' channel is 20 rows
# high, 16 of them bands of read registers, and the rule write staging sits
# in the rest, so it gets no group itself: its groups stand at its two
# mouths. The descriptor and state channel, 48 rows high, holds the pass
# pipeline and takes groups between its bands.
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
        lappend keepout_boxes [list $x0 $y0 $x1 $y1]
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
spare_report [file join $reports 4_spares.txt]
