# Lane floorplan: outline, SRAM stack, keep-outs, tracks and ports

source [file join [file dirname [info script]] setup.tcl]

# Outline
# The core is 1.5:1 at 52% utilization, counting cells after scan and the four
# SRAMs. The first synthesis with 12 ingress entries gave 238,400 um2 of cells,
# and the scan twins of its 3,472 flops add 51,090 um2. With 287,340 um2 of
# SRAMs that is 576,840 um2, so the core needs 1,109,300 um2: 228 rows by
# 2,693 sites (1292.64 x 861.84 um, 51.8%).
set site_width  0.48
set row_height  3.78
set core_width  [expr {2693 * $site_width}]
set core_height [expr {228 * $row_height}]
set margin_x    [expr {8 * $site_width}]
set margin_y    $row_height
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Synthesis buffers high fanout before anything has a place; placement and
# repair buffer again where the cells are.
remove_inner_buffers

# Tracks on the cells' grid: 0.48 across and 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay at or below Metal5, so the top can cross the lane on TopMetal1.
# Metal1 is left to the cells' pins and the rails.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAM stack
# The spine runs along the south edge, so the SRAMs stack against the north edge:
# the rule ways first, then descriptor and state. Each pair faces a logic channel
# with its pin edge (R0 has the pins at the bottom, MX at the top), and the read
# registers sit in that channel. The stack is centred, so each channel opens east
# and west into the logic beside it.
set rule_ways [instances_of_master RM_IHPSG13_1P_256x64_c2_bm_bist]
set tag_rams  [instances_of_master RM_IHPSG13_1P_64x64_c2_bm_bist]
set rule0 [instance_named $rule_ways *rule0*]
set rule1 [instance_named $rule_ways *rule1*]
set desc  [instance_named $tag_rams *desc*]
set state [instance_named $tag_rams *state*]

# The rule ways' channel holds their read registers and the compare. The
# pass pipeline gathers in the descriptor and state channel: at 20 rows its
# mouths crowded (1,831 gcell edges over capacity at global route), and at 48
# rows two edges were left.
set rule_channel   [expr {20 * $row_height}]
set tag_channel    [expr {48 * $row_height}]
set back_gap       [expr {2 * $row_height}]
set core_top       [expr {$margin_y + $core_height}]
set stack_width    [microns [[$rule0 getMaster] getWidth]]
set stack_x        [expr {$margin_x + round(($core_width - $stack_width) / 2 / $site_width) * $site_width}]

proc place_sram {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

proc sram_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

set y [expr {$core_top - [sram_height $rule0]}]
place_sram $rule0 $stack_x $y R0
set y [expr {$y - $rule_channel - [sram_height $rule1]}]
place_sram $rule1 $stack_x $y MX
set y [expr {$y - $back_gap - [sram_height $desc]}]
place_sram $desc $stack_x $y R0
set y [expr {$y - $tag_channel - [sram_height $state]}]
place_sram $state $stack_x $y MX

# Read registers
# Every SRAM read is registered at the macro pins. The registers that an
# SRAM's outputs load are kept in a band of 8 rows along its pin edge, inside
# the channel that the edge faces.
proc read_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

proc keep_at_pins {sram rows} {
    set box [$sram getBBox]
    set depth [dbu [expr {$rows * $::row_height}]]
    if {[$sram getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - $depth}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + $depth}]
    }
    set name "[lindex [split [$sram getName] .] 0]_read"
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region $name]
    set registers [read_registers $sram]
    foreach inst $registers {
        $group addInst $inst
    }
    puts "$name: [llength $registers] read registers"
}

foreach sram [list $rule0 $rule1 $desc $state] {
    keep_at_pins $sram 8
}

# Keep-outs
# Rows stop 5 um short of the SRAMs' pin and back edges, and 10 um short of
# their sides, where the wires from the spine edge turn round the stack into
# the channels (at 5 um those corners overflowed at global route). The gap
# between the backs of the two pairs holds no row at all.
set halo_x 10.0
set halo_y 5.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Ports
# Every port sits on the spine edge. Groups run west to east in the order of the
# data flow through the top: configuration, descriptors, clock and reset in the
# middle, actions, BIST, then test. Scan ports pair up with the four chain strips.
set quarter [expr {$die_width / 4}]
proc south_span {from to} {
    return "bottom:[format %.2f $from]-[format %.2f $to]"
}
set_io_pin_constraint -region [south_span 0 [expr {0.22 * $die_width}]] \
    -pin_names {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata* cfg_ready_state}
set_io_pin_constraint -region [south_span [expr {0.22 * $die_width}] [expr {0.47 * $die_width}]] \
    -pin_names {desc_valid desc_data* desc_ready}
set_io_pin_constraint -region [south_span [expr {0.47 * $die_width}] [expr {0.53 * $die_width}]] \
    -pin_names {clk rst_n}
set_io_pin_constraint -region [south_span [expr {0.53 * $die_width}] [expr {0.72 * $die_width}]] \
    -pin_names {act_valid act_credit act_action* act_length*}
set_io_pin_constraint -region [south_span [expr {0.72 * $die_width}] [expr {0.85 * $die_width}]] \
    -pin_names {bist_*}
set_io_pin_constraint -region [south_span [expr {0.85 * $die_width}] $die_width] \
    -pin_names {test_mode scan_en}
for {set strip 0} {$strip < 4} {incr strip} {
    set centre [expr {($strip + 0.5) * $quarter}]
    set_io_pin_constraint -region [south_span [expr {$centre - 20}] [expr {$centre + 20}]] \
        -pin_names [list "scan_in\\\[$strip\\\]" "scan_out\\\[$strip\\\]"]
}
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.96 -corner_avoidance 20

# Then every pin where release 1.0 put it, which the chip's floorplan holds
source [file join $flow_dir common pins.tcl]
place_released_pins acl_lane

source [file join [file dirname [info script]] pdn.tcl]

check_macros
check_supplies
save_stage 2_floorplan
