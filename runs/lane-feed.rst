Lane feed points from the top's grid
====================================

The lane's IR run is fed only at its ``[power]`` sources, which stand for the
places where the top's TopMetal2 straps cross the lane's TopMetal1 straps.
The points in ``signoff/acl_lane.toml`` and ``signoff/changes/acl_lane.toml``
had been worked out by hand for a 480-um spine, with TopMetal2 pairs every
108.69 um, at 73.51 um (VDD) and 98.51 um (VSS) above a north lane's south
edge. The top as built has a 560-um spine and pairs every 112.85 um, so the
rows drifted apart by 4.16 um per row. Against the north lanes' real
crossings the old points were off by 0.04 to 29.08 um, and 60 of the 96 lay
more than 10 um away, off the 20-um TopMetal2 strap altogether.

We now compute the points from the layout. ``flow/signoff/lane_feed.py``
reads the lane instances' placement and orientation and the VDD and VSS
TopMetal2 wires from the top's floorplan DEF, and the TopMetal1 supply pins
from the lane's abstract. It intersects them in each lane's own frame and
writes the block, marked as generated, into both configurations
(``make lane-feed``). ``make lane-feed-check`` runs in ``make signoff`` and
fails when the committed block differs from what the current top gives. The
script's points match the TopMetal1 to TopMetal2 via arrays that the top's
grid placed over each lane's straps, 48 per rail in each of the four lanes.

On the top of ``8b91ec8`` it gives, per lane:

::

    lane-feed: u_lane0 N: 48 VDD, 48 VSS; VDD y 44.43 to 834.38 um every 112.85 um; VSS y 69.43 to 859.38 um every 112.85 um
    lane-feed: u_lane1 FN: 48 VDD, 48 VSS; VDD y 44.43 to 834.38 um every 112.85 um; VSS y 69.43 to 859.38 um every 112.85 um
    lane-feed: u_lane2 FS: 48 VDD, 48 VSS; VDD y 69.45 to 859.40 um every 112.85 um; VSS y 44.45 to 834.40 um every 112.85 um
    lane-feed: u_lane3 S: 48 VDD, 48 VSS; VDD y 69.45 to 859.40 um every 112.85 um; VSS y 44.45 to 834.40 um every 112.85 um

The north and south lanes differ, and the lane's sign-off takes one set. We
ran sign-off's ``ir`` check alone on release 2.0's lane layout (the build of
``8b91ec8``) with each set. The power per instance was the same in all three
runs, so only the feed points differ.

=================================  ==========  ==========  =============
Feed points                        VDD         VSS         Worse rail
=================================  ==========  ==========  =============
480-um spine's points (old)        0.22875%    0.26358%    VSS, 3.163 mV
north lanes (u_lane0, u_lane1)     0.22883%    0.26392%    VSS, 3.167 mV
south lanes (u_lane2, u_lane3)     0.22942%    0.26400%    VSS, 3.168 mV
=================================  ==========  ==========  =============

::

    drop/VDD 0.22942 % (at most 0.6), 2.75 mV at clkbuf_leaf_58_clk (592.3, 711.131)
    drop/VSS 0.264 % (at most 0.6), 3.17 mV at clkbuf_4_5_0_clk (720.445, 336.207)
    note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources

The south set gives the higher drop on both rails, so it is committed
(``LANE_FEED_FROM = u_lane2``). The differences are a few microvolts, because
the lane's 10-um TopMetal1 straps drop only about 0.01 mV between crossings.
The release figure of 0.264% on VSS stands to three places.

``make lane-feed-check`` on the old block, with only the markers added::

    lane-feed-check: signoff/acl_lane.toml differs from the crossings of u_lane2 (FS) and u_lane3 (S)
    lane-feed-check: signoff/changes/acl_lane.toml differs from the crossings of u_lane2 (FS) and u_lane3 (S)
    lane-feed-check FAIL: run 'make lane-feed' and commit the blocks

``make lane-feed-self-test`` writes a block from the top as built, which must
pass, and then checks it against a copy of the top's DEF with every
TopMetal2 supply wire 5 um higher, which must fail (results in
``build/tests/lane_feed``)::

    lane-feed-check: build/tests/lane_feed/acl_lane.toml holds the crossings of u_lane2 (FS) and u_lane3 (S)
    lane-feed-check PASS
    lane-feed: u_lane2 FS: 48 VDD, 48 VSS; VDD y 64.45 to 854.40 um every 112.85 um; VSS y 39.45 to 829.40 um every 112.85 um
    lane-feed-check: build/tests/lane_feed/acl_lane.toml differs from the crossings of u_lane2 (FS) and u_lane3 (S)
    lane-feed-check FAIL: run 'make lane-feed' and commit the blocks
    lane-feed-self-test: the check fails the moved grid

The same check on the routed top's ``final.def`` of that build also passes,
so the stages after the floorplan leave the TopMetal2 straps in place.

What was not run: the lane's whole sign-off with the new points (only
``ir``), and ``lane-feed-check`` inside a complete ``make signoff``.
