# Spare cell groups of the lane, placed after the first placement

source [file join $flow_dir common spares.tcl]

set block [ord::get_db_block]

# The channels between the pin edges of each pair of memories get groups with
# four delay cells, because hold repair into an SRAM input takes the most
set delay_boxes {}
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [instances_of_master $master]]
    if {[llength $pair] != 2} {
        fail_stage "spares: [llength $pair] memories of $master, not a pair"
    }
    lassign $pair lower upper
    lappend delay_boxes [list [[$lower getBBox] xMin] [expr {[[$lower getBBox] yMax] - [dbu 20]}] \
        [[$upper getBBox] xMax] [expr {[[$upper getBBox] yMin] + [dbu 20]}]]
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
spare_place_groups $pitch_x $pitch_y $reach 0 {} {} clk scan_en $delay_boxes $min_cells [file join $reports spares.tsv]
spare_report [file join $reports 4_spares.txt]
