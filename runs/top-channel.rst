Channel between the lane columns
================================

The requirements allow plain channels of at most 40 um. The top's floorplan
placed the east column at snap_up(20.16 + 1,300.32 + 40, 0.48) =
1,360.80 um, so the channel between the columns was 40.32 um, and no check
of the top measured it. On whole sites the channel can be 40.32 or 39.84 um.
The die keeps 1.0's width (2,681.28 um), so one column has to move by one
site and its side margin grows to 20.64 um.

We tried both columns on the lane built with the kit's SRAM views, the slew
bound and the fixed clock sinks (the lane of the release run of 2.0.1). Each
run took the top from its floorplan through the flow's routing and ECO stages
on CPUs 0 to 7 or 8 to 14. Judged by the flow's own reports, not by sign-off.

=========================  ===========  =======================  =======================
Floorplan                  Channel      Detailed route           Flow setup after ECO
=========================  ===========  =======================  =======================
east column 0.48 um west   39.84 um     414 violations, then     not reached
                                        378 after the second
                                        call; the stage fails
east column 3.36 um west   36.96 um     412 after 19 passes of   not reached
                                        the first call, stopped
west column 0.48 um east   39.84 um     0                        -0.261 ns
2.0's places               40.32 um     0                        +0.083 ns
=========================  ===========  =======================  =======================

With the east column moved, the violations lay on TopMetal1 over lane 1::

    306 Short, 64 Metal Spacing, 8 LoosePatch (7_route.drc.rpt)
    srcs: net:desc3_data[57] net:desc3_data[62]
    bbox = (1857.3000, 1924.8800) - (1858.9400, 1934.9200) on Layer TopMetal1
    [INFO DRT-9984] Why: ... fewer wires over blocks (most over u_lane1)

The north pins of lanes 1 and 3 stand over lane 1 where release 1.0 put
them, and their wires run down TopMetal1 between the lane's supply straps to
the spine. Moving the lane moves its straps under those fixed pins, and the
router could no longer fit lane 3's descriptor wires between them. The pins
are the chip's and do not move. With the west column moved instead, the
route over lane 0 closed, but the top's ECO ended at -0.261 ns, on the
token memory's read into ``u_bist_engine.b_read_data[48]``, a class that
also binds at 2.0's places (+0.038 ns flat in the 6.666 ns trial). A
first build with the east column moved 0.48 um and the lane of the first
2.0.1 build (before its slew bound) had routed clean, so the outcome turns
on the lane's views as much as on the floorplan.

The top's floorplan stage now logs the channel and the four margins as built,
and fails when a margin falls under 20 um or the columns overlap. A version
of the stage that also failed on a channel over 40 um stopped on 2.0's
placement with ``floorplan: channel of 40.32 um between the lane columns (at
most 40.00)``. That failure is not kept, since the columns stay at 2.0's
places: the channel is 40.32 um, and the miss is listed in
``signoff/pending`` (``top_channel``).

Not tried: north pins chosen again against the shifted straps, which would
change the top's pins, and a third router call or more passes on the shifted
layouts.
