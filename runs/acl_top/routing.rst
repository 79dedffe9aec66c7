Routing
=======

The top routes Metal2 to TopMetal1 after the clock tree. Global routing
first puts an ``sg13g2_antennanp`` beside every lane input pin and beside
every gate that a lane drives (941 diodes), because the lanes' abstracts have
no antenna values. It then routes, repairs setup and hold on the global
routes with both corners and all five modes loaded, routes every net again,
adds diodes where the top's own wires need them and places the fillers.

Global route of the committed flow, behind the trimmed tree:

=========================  =========================  ================  ==========
Step                       Worst setup (slow, ns)     Worst hold (ns)   Congestion
=========================  =========================  ================  ==========
before repair              -0.288 (func, capture)     -0.088 (fast)     2,080 tracks over 115%, 50 edges short
after repair and reroute   -0.366, one endpoint       -0.013 (fast)     2,313 tracks over 115%, 44 edges short
=========================  =========================  ================  ==========

The spine keeps 4,477 horizontal and 904 vertical tracks over the adjusted
capacity, at worst 179% near lane 0's pin group at the spine's north edge;
the lanes and the channel are free. The one setup miss is the counter memory's
B_DOUT into the BIST engine's compare register, an SRAM access of 5.57 ns
followed by an ``o21ai_1`` that drives a long wire::

     5.574    7.809 ^ u_update.u_counter.u_macro/B_DOUT[23]
     1.383    9.320 ^ _13251_/Y (sg13g2_o21ai_1)
    -0.366   slack (VIOLATED)

That read path has about 1.3 ns of logic and wire after the memory. The RTL
change that registers the memories' read data ahead of the compare was in
progress when this ran and is not in these figures.

Detailed route
--------------

The first trials of detailed routing bounced between 170 and 250 violations
after ten iterations, and we stopped one that had not converged after 28
minutes. The router's iterations are now bounded at 16. With the strip above
the memory row at 60 um (a 100-um strip was worse in global routing: 5,454
tracks over 115% and 206% at the west end of the row), the first pass went::

    8515 5625 1285 1107 669 236 261 200 132 115 162 102 133 198 183 104 125 108

All 108 left were on TopMetal1 over lanes 0 and 1 (85 shorts, 13 spacing),
where the descriptor wires of lane 0 and lane 2 run side by side between the
lanes' straps and no lower layer is free. A second pass, started from that
route, cleared them (78, then 0). Extraction refuses a layout with shorts, so
it now follows the second pass.

What did not run: the strict antenna deck of the kit and the sign-off DRC and
LVS decks on the merged GDS.

Extracted slack of the routed top, from the flow's ``final.modes`` report of
this run (``5774a2f``): setup -0.550 ns (TNS -1.187) in func, capture and tap
at the slow corner, from ``u_cfg.memop_req``
into ``g_lane[0].u_inbuf.entry_length[0][11]``; bist -0.279 ns (the counter
memory into the BIST compare register); shift +1.478 ns; hold +0.010 ns at
the fast corner. Skew across partitions 0.087 ns slow, 0.069 ns fast. The
router's own check finds no violation, but ``check_antennas`` still lists 199
nets after the second pass, which were not repaired. The merged GDS holds 428
cells with the lanes' own layout. A copy of that report, without a heading or
a commit, stood beside this record as ``final-modes.txt`` and was removed,
because it is not of the release. The rebuild (``rebuild.rst``) replaced this
layout, and release 1.0's timing is in ``../release-a3a9776.rst``.
