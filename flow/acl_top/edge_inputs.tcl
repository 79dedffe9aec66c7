# Input pins on the north and south edges: the first cell in line with its
# pin, and the pin's wire straight along TopMetal1 to it
#
# A timing view of the top can give the chip's driver only the capacitance of
# an input's wire, as a lumped load. Where the wire is long and resistive, the
# driver's delay in flat timing is shorter than against the view: setup reads
# pessimistic in the view and hold optimistic. The edge pins stand 870 um
# from the spine over their lane, on TopMetal1, and left to itself the global
# router took a third of their nets along the strip between the die edge and
# the lane and on Metal2 to Metal5 down the channel or a side margin, up to
# 930 ohm, even with the first cell right below the pin.
#
# So each input's first cell, a buffer, goes to the pin's column in one of
# the two spine rows next to the pin's lane (a net that runs straight into a
# lane's pin gets one), with an antenna diode beside it. Cells and nets are kept
# from repair. While the global router lays out every other net, the pin's
# track is held by an obstruction from the pin to the cell's row; then the
# obstruction goes, and the net's guides are written here as the global
# router writes them: the pin's routing cell, the column on TopMetal1, and the
# loads' routing cells on every layer. The detailed router then runs the wire
# down the pin's own track, a few ohms of TopMetal1. A pin whose track passes
# within the layer's spacing of a supply strap takes a free track within six
# of its own, through the strip; where there is none, its net keeps the
# global router's route, with the clock pins' wide rule (groute.tcl).

set ::edge_clock_ports {clk hclk tck}

# Input ports on the north and south edges, clock pins left out: their nets
# end in the clock trees, and the trees' own wire rules serve them
proc edge_input_bterms {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set depth [dbu 10.0]
    set bterms {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
        if {[$bterm getName] in $::edge_clock_ports} continue
        if {[$bterm getNet] eq "NULL"} continue
        set box [$bterm getBBox]
        if {[$box yMin] < [$die yMin] + $depth || [$box yMax] > [$die yMax] - $depth} {
            lappend bterms $bterm
        }
    }
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $bterms]
}

# Loads of a net that are not antenna diodes
proc edge_logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        lappend loads $iterm
    }
    return $loads
}

# The first cell of every edge input, a buffer, in line with its pin, in the
# first or second spine row next to the pin's lane, by turns along the edge so
# that cells of neighbouring pins do not share a row. The buffer that
# placement gave the net moves there; a net that runs straight into a lane's
# pin gets one. Placed lower in the spine, the cells held TopMetal1 tracks
# across it that the spine's own long nets need, and the reset into u_lane0
# then missed its capture path. The cells and nets are kept from repair and
# resizing.
proc place_edge_buffers {} {
    set block [ord::get_db_block]
    set rows {}
    set orients {}
    foreach row [$block getRows] {
        lappend rows [[$row getBBox] yMin]
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    set rows [lsort -integer -unique $rows]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set south_lane [[$block findInst u_lane2] getBBox]
    set north_lane [[$block findInst u_lane0] getBBox]
    set south_rows [lrange [lmap y $rows { if {$y < [$south_lane yMax]} continue; set y }] 0 1]
    set north_rows [lreverse [lrange [lmap y $rows { if {$y >= [$north_lane yMin]} continue; set y }] end-1 end]]
    set turn 0

    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set added_diodes 0
    set ::edge_input_nets {}
    set ::edge_buffers {}
    set moved 0
    set inserted 0
    foreach bterm [edge_input_bterms] {
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set loads [edge_logic_loads $net]
        set inst NULL
        if {[llength $loads] == 1} {
            set cell [[lindex $loads 0] getInst]
            if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                set inst $cell
            }
        }
        # One of the two rows next to the pin's lane, by turns along the edge
        set y [lindex [expr {[edge_south $bterm] ? $south_rows : $north_rows}] [expr {$turn % 2}]]
        incr turn
        if {$inst eq "NULL"} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
                -buffer_name edge_buffer -net_name edge_net
            set net [$bterm getNet]
            set loads [edge_logic_loads $net]
            if {[llength $loads] != 1} {
                error "edge inputs: [$bterm getName] has [llength $loads] loads behind its new buffer"
            }
            set inst [[lindex $loads 0] getInst]
            incr inserted
        } else {
            incr moved
        }
        if {![dict exists $orients $y]} {
            error "edge inputs: no row at [microns $y] um for [$inst getName]"
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {round(([$box xCenter] - $width / 2.0) / $site_width) * $site_width}]
        $inst setLocation $x $y
        $inst setOrient [dict get $orients $y]
        $inst setPlacementStatus PLACED
        # Diodes on the pin's net go beside the cell. The pin's wire is a
        # long TopMetal1 run into one gate, over the antenna ratio without a
        # diode, and the net is kept from repair, so every such net has one.
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            }
        }
        if {$diodes == 0} {
            set diode [odb::dbInst_create $block $diode_master "edge_antenna_[llength $::edge_buffers]"]
            [$diode findITerm A] connect $net
            incr added_diodes
        }
        set next [expr {$x + $width}]
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} continue
            $diode setLocation $next $y
            $diode setOrient [dict get $orients $y]
            $diode setPlacementStatus PLACED
            set next [expr {$next + [[$diode getMaster] getWidth]}]
        }
        lappend ::edge_input_nets [$net getName]
        lappend ::edge_buffers [$inst getName]
    }
    set_dont_touch [get_cells $::edge_buffers]
    set_dont_touch [get_nets $::edge_input_nets]
    find_edge_input_nets
    puts "edge inputs: [llength $::edge_buffers] first cells in line with their pins, $moved moved, $inserted added, $added_diodes diodes added"
}

# The edge inputs' nets in a later stage, found again from their pins
proc find_edge_input_nets {} {
    set block [ord::get_db_block]
    set pitch [dbu 3.28]
    set ::edge_input_nets {}
    set ::edge_inputs_aside {}
    set ::edge_track_x {}
    set straps [tm1_straps]
    # Tracks of every edge pin, inputs and outputs, are taken
    set taken {}
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set box [$bterm getBBox]
        if {[$box yMin] < [$die yMin] + [dbu 10.0] || [$box yMax] > [$die yMax] - [dbu 10.0]} {
            dict set taken [expr {[$box yMin] < [$die yMin] + [dbu 10.0] ? "S" : "N"}] [$box xCenter] 1
        }
    }
    set shifted 0
    foreach bterm [edge_input_bterms] {
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set side [expr {[edge_south $bterm] ? "S" : "N"}]
        set found {}
        foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
            set x [expr {[$box xCenter] + $step * $pitch}]
            if {$step != 0 && [dict exists $taken $side $x]} continue
            if {[edge_track_clear $net $x $straps]} {
                set found $x
                break
            }
        }
        if {$found eq {}} {
            lappend ::edge_inputs_aside [$net getName]
            continue
        }
        if {$found != [$box xCenter]} {
            dict set taken $side $found 1
            incr shifted
        }
        lappend ::edge_input_nets [$net getName]
        dict set ::edge_track_x [$net getName] $found
    }
    puts "edge inputs: [llength $::edge_input_nets] on a clear track, $shifted of them next to their\
        pin's, [llength $::edge_inputs_aside] with none near left to the router"
}

# Every TopMetal1 supply shape, the lanes' straps and the top's own
proc tm1_straps {} {
    set block [ord::get_db_block]
    set tm1 [[$block getTech] findLayer TopMetal1]
    set straps {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne $tm1} continue
                    set box [$shape getBox]
                    $transform apply $box
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [$shape getTechLayer] eq $tm1} {
                    lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $straps
}

# A track at x runs clear of every strap, by the layer's spacing, between
# the pin and the routing cells of the net's loads, where it has TopMetal1
# alone; within the loads' cells the route has every layer,
proc edge_track_clear {net x straps} {
    set pin_box [[lindex [$net getBTerms] 0] getBBox]
    set ry0 {}
    set ry1 {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lassign [edge_gcell [$box xCenter] [$box yCenter]] - y0 - y1
        set ry0 [expr {$ry0 eq {} ? $y0 : min($ry0, $y0)}]
        set ry1 [expr {$ry1 eq {} ? $y1 : max($ry1, $y1)}]
    }
    # and within the routing cell next to them the route may leave the track
    set cell [dbu 7.2]
    if {[$pin_box yMin] > $ry1} {
        set y0 [expr {$ry1 + $cell}]
        set y1 [$pin_box yMax]
    } else {
        set y0 [$pin_box yMin]
        set y1 [expr {$ry0 - $cell}]
    }
    set x0 [expr {$x - [dbu 0.82] - [dbu 1.64]}]
    set x1 [expr {$x + [dbu 0.82] + [dbu 1.64]}]
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
            return 0
        }
    }
    return 1
}

# A pin on the south edge
proc edge_south {bterm} {
    set block [ord::get_db_block]
    expr {[[$bterm getBBox] yMax] < [[$block getCoreArea] yMin]}
}

# The TopMetal1 track of every edge input's pin, from the pin to its first
# cell's row, is held by an obstruction while the global router lays out the
# other nets, so that none of them takes it; the obstructions go once it is
# done, and the guides below give the track to the pin's own net
proc reserve_edge_tracks {} {
    set block [ord::get_db_block]
    set tm1 [[$block getTech] findLayer TopMetal1]
    set ::edge_track_holds {}
    foreach name $::edge_input_nets {
        set net [$block findNet $name]
        set pin_box [[lindex [$net getBTerms] 0] getBBox]
        set y0 [$pin_box yMin]
        set y1 [$pin_box yMax]
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set y0 [expr {min($y0, [$box yMin])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set x [dict get $::edge_track_x $name]
        lappend ::edge_track_holds [odb::dbObstruction_create $block $tm1 \
            [expr {$x - [dbu 0.82]}] $y0 [expr {$x + [dbu 0.82]}] $y1]
    }
    puts "edge inputs: [llength $::edge_track_holds] TopMetal1 tracks held for the global router"
}

proc release_edge_tracks {} {
    foreach hold $::edge_track_holds {
        odb::dbObstruction_destroy $hold
    }
    set ::edge_track_holds {}
}

# Routing cells of a point
proc edge_gcell {x y} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set size [dbu 7.2]
    set x0 [expr {($x / $size) * $size}]
    set y0 [expr {($y / $size) * $size}]
    return [list $x0 $y0 [expr {min($x0 + $size, [$die xMax])}] [expr {min($y0 + $size, [$die yMax])}]]
}

# Straight guides for the edge inputs' nets: the pin's column on TopMetal1
# down to the routing cells of the loads, and those cells on every layer
proc straight_edge_guides {} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} { $tech findLayer $name }]
    set tm1 [lindex $layers end]
    set made 0
    set loads_far 0
    foreach name $::edge_input_nets {
        set net [$block findNet $name]
        set pin_box [[lindex [$net getBTerms] 0] getBBox]
        lassign [edge_gcell [$pin_box xCenter] [$pin_box yCenter]] pin_x0 py0 pin_x1 py1
        lassign [edge_gcell [dict get $::edge_track_x $name] [$pin_box yCenter]] px0 - px1 -
        # Loads' cells, with the pin's column at their height
        set rx0 $px0
        set rx1 $px1
        set ry0 {}
        set ry1 {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
            lassign [edge_gcell $x $y] x0 y0 x1 y1
            set rx0 [expr {min($rx0, $x0)}]
            set rx1 [expr {max($rx1, $x1)}]
            set ry0 [expr {$ry0 eq {} ? $y0 : min($ry0, $y0)}]
            set ry1 [expr {$ry1 eq {} ? $y1 : max($ry1, $y1)}]
        }
        if {$ry0 eq {}} {
            error "edge inputs: $name has no load"
        }
        if {$rx1 - $rx0 > [dbu 30.0]} {
            incr loads_far
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        # As the global router writes them: the pin's cell on TopMetal1, a
        # wire guide down the column, and the loads' cells on every layer
        set top [expr {$py0 > $ry0}]
        set pin_cell [odb::Rect]
        $pin_cell init [expr {min($pin_x0, $px0)}] $py0 [expr {max($pin_x1, $px1)}] $py1
        set guide [odb::dbGuide_create $net $tm1 [lindex $layers end-1] $pin_cell 0]
        $guide setIsConnectedToTerm 1
        if {$pin_x0 != $px0} {
            # The pin's row on every layer, to reach the track beside it
            foreach layer [lrange $layers 1 end-1] next [lrange $layers 2 end] {
                set guide [odb::dbGuide_create $net $layer $next $pin_cell 0]
                $guide setIsConnectedToTerm 1
                odb::dbGuide_create $net $layer $layer $pin_cell 0
            }
        }
        set column [odb::Rect]
        if {$top} {
            $column init $px0 $ry0 $px1 $py1
        } else {
            $column init $px0 $py0 $px1 $ry1
        }
        odb::dbGuide_create $net $tm1 $tm1 $column 0
        set region [odb::Rect]
        $region init $rx0 $ry0 $rx1 $ry1
        foreach layer $layers next [lrange $layers 1 end] {
            if {$next eq {}} {
                set next [lindex $layers end-1]
            }
            set guide [odb::dbGuide_create $net $layer $next $region 0]
            $guide setIsConnectedToTerm 1
            if {$layer ni [list [lindex $layers 0] $tm1]} {
                odb::dbGuide_create $net $layer $layer $region 0
            }
        }
        incr made
    }
    puts "edge inputs: straight guides on $made nets, $loads_far with loads over 30 um aside of the pin's column"
}
