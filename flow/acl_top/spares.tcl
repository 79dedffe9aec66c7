# Spare cell groups of the top, in the spine, and the IDCODE's version ties

source [file join $flow_dir common spares.tcl]

set block [ord::get_db_block]
set reports [flow_setting FLOW_REPORTS]

# Groups near the spine's north and south edges, along the lanes' pins, get
# four delay cells, because the lane boundary takes most hold repair
set spine [spare_rows_box]
lassign $spine x0 y0 x1 y1
set edge [dbu 80]
set delay_boxes [list [list $x0 $y0 $x1 [expr {$y0 + $edge}]] [list $x0 [expr {$y1 - $edge}] $x1 $y1]]

# The strip between the memory row and the spine's north edge holds the
# north lanes' port buffers, under the descriptor wires that come down across
# lane 0 and lane 1 on TopMetal1. A group there pushed the buffers aside, and
# the route over lane 0 no longer closed, so the strip gets no group.
set memory_top [tcl::mathfunc::max {*}[lmap memory [instances_of_master RM_IHPSG13_2P_256x32_c2_bm_bist] {
    [$memory getBBox] yMax
}]]
set north_strip [list $x0 $memory_top $x1 $y1]

# Same pitch and rule as the lane's. The reset synchronizer's box is kept
# clear, being small; the bus stages' strips take groups like any other rows.
set pitch_x [dbu 190]
set pitch_y [dbu 160]
set reach [dbu 80]
set min_cells 50
spare_place_groups $pitch_x $pitch_y $reach [dbu 2] u_reset_sync [list $north_strip] clk scan_en $delay_boxes $min_cells [file join $reports spares.tsv]

# Each version bit's tie pair beside the IDCODE register flop that captures it
for {set bit 0} {$bit < 4} {incr bit} {
    set pair [list [$block findInst "u_tap.u_version$bit.u_high"] [$block findInst "u_tap.u_version$bit.u_low"]]
    if {[lsearch $pair NULL] >= 0} {
        fail_stage "spares: version bit $bit has no tie pair"
    }
    set flop [instance_named [$block getInsts] [string map [list BIT [expr {28 + $bit}]] {u_tap.dr_shift\\\[BIT\\\]*}]]
    spare_place_pair $pair $flop
}
spare_report [file join $reports 4_spares.txt]
