# Own test of the stage's cell check: a cell moved, one resized, one turned
# and one added in the loaded base must each be named, and nothing is saved

set level $::env(METAL_LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]
source [file join [file dirname [info script]] edits.tcl]

set block [ord::get_db_block]
set before [metal_cell_states]

set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1" && [$inst getPlacementStatus] eq "PLACED"} {
        lappend cells $inst
    }
    if {[llength $cells] == 3} break
}
lassign $cells moved resized turned
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
$resized swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MX" : "R0"}]
set added [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] cells_self_test_added]

set expected [list [$moved getName] [$resized getName] [$turned getName] cells_self_test_added]
if {[catch {metal_compare_cells $before [metal_cell_states]} message]} {
    set missed {}
    foreach name $expected {
        if {[string first $name $message] < 0} {
            lappend missed $name
        }
    }
    if {[llength $missed] > 0} {
        fail_stage "the cell check missed $missed: $message"
    }
    puts "METAL SELF-TEST PASS: the cell check names the moved, resized, turned and added cells"
} else {
    fail_stage "the cell check passed four changed cells"
}
