Release candidates of 1.1
=========================

Each candidate ran ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
clone of its commit, with an empty build folder, on CPUs 0 to 7 with 8
threads. ``--record`` wrote each level's main figures to the clone's
``runs/signoff.csv`` instead of comparing them, because the spare cells move
them. The committed ``runs/signoff.csv`` holds those of ``949fec1``. None of
them is tagged: release 1.1 is ``274448d`` (tag ``v1.1``), which keeps
``949fec1``'s layout and adds records, and whose own clean run is in
*Release run of 274448d (release 1.1)*.

=========  ==========================================  ==========================================
Candidate  Result                                      Fix that followed
=========  ==========================================  ==========================================
94069ba    lane SIGNOFF PASS; top FAIL on crossings:   stitching keeps first stages off the end of
           the first stage ``u_ahb.u_ack_sync.first``  a tree's run (``ab13bb5``, ``15572ae``);
           fed a lockup latch; run stopped before the  spare diodes on a tie net (``14b561a``);
           own checks. Flat timing would not link the  scan trace takes the NOR2B gate
           netlists (36 open spare diode pins), and    (``99f1dea``); TAP reset tree
           the flat scan trace broke at a NOR2B        (``946a3c3``)
           scan_out gate
946a3c3    lane SIGNOFF PASS; stopped in the top's     flat timing no longer counts an open spare
           DRC once flat timing was seen to count      output as a driver without parasitics
           every open spare output as a driver         (``ea49503``)
           without parasitics (1,952 of them)
39dc942    ``make signoff`` exit 0 in 3,483 s: both    every signal pin placed where release
           levels SIGNOFF PASS and every own check     1.0's abstract has it (``pins.tcl``)
           passed; ``make handoff`` passed;
           ``make handoff-check`` failed: the top's
           south pins had moved
=========  ==========================================  ==========================================

Candidate 39dc942
-----------------

Sign-off, from the run's log::

    PASS  slack        105 of 105 items passed, 662 s            (acl_lane)
    PASS  mutants      2 of 2 items passed, 833 s                (acl_lane)
    SIGNOFF PASS acl_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  crossings    18 of 18 items passed, 76 s               (acl_top)
    PASS  slack        120 of 120 items passed, 464 s            (acl_top)
    PASS  drc          3 of 3 items passed, 1282 s               (acl_top)
    SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks::

    skew slow: across partitions 0.072 ns, at the lane ports 0.178 ns over 1015 registers, limit 0.8 ns: pass
    hold acl_lane: 1087 cells like hold*, 12323.4 of 348631.6 um2 of standard cells, 3.53% (limit 10%)
    hold acl_top: 1232 cells like hold*, 13938.2 of 341604.0 um2 of standard cells, 4.08% (limit 10%)
    FLAT TIMING PASS
    TAP WINDOW PASS slow: update after the edge is not taken, slack 0.451 ns with a margin of 1.25 ns
    XCHECK RESULT PASS 32 outputs at 10631.2 ns
    SCAN balance PASS: longest 1074, shortest 1073 flops (0.09%)
    BIST signoff PASS: 11 cases
    antenna: PASS

=====================================  ============  ============  ============
Figure                                 Lane          Top           Flat
=====================================  ============  ============  ============
setup slack (slow)                     +0.064 ns     +0.034 ns     +0.039 ns
hold slack (fast)                      +0.067 ns     +0.059 ns     +0.065 ns
power                                  24.27 mW      143.3 mW      --
IR drop, VDD and VSS                   0.255/0.265%  0.202/0.169%  --
cell area, spare cells included        348,276 um2   346,627 um2   --
coverage, lines and branches           100/100%      99.2/99.4%    --
mutants caught, all and control        26/30, 19/20  30/30, 19/20  --
=====================================  ============  ============  ============

The hand-off read-back then failed. The lane's abstract equals release 1.0's,
but 524 lines of the top's differ: the pin placer had moved the south pins,
for example ``clk`` from x = 1,273.46 to 1,407.94 um, because the top's
netlist now holds the version field's cells. The chip's floorplan is built
on 1.0's abstract, so both floorplans now put every signal pin back on its
released layer and rectangle, read from the committed reduction of that
abstract. Run with ``-k``, the read-back also showed the test inputs' row
within 3 ps in every mode, the row that was open in 1.0, and three other rows
over the 20 ps limit on this layout: AHB inputs, whose views gave 0.116 ns
less setup than flat timing at the slow corner, the TAP inputs' hold
(+0.033 ns) and the test outputs in shift (-0.021 ns). These were not looked
into, because the layout changes with the pins.

Candidate 17997c8
-----------------

With every pin back at release 1.0's place and the lanes' clocks 0.2 ns after
the top's registers, the clean run of ``17997c8`` (started 07:55) gave both
levels SIGNOFF PASS::

    PASS  slack        105 of 105 items passed, 494 s            (acl_lane)
    SIGNOFF PASS acl_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  crossings    18 of 18 items passed, 74 s               (acl_top)
    PASS  slack        120 of 120 items passed, 553 s            (acl_top)
    PASS  drc          3 of 3 items passed, 1191 s               (acl_top)
    SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane's layout and figures equal those of ``39dc942``. The top gave +0.078
ns of setup, +0.055 ns of hold and 144.1 mW. The run then ended with every
own check passing (``make signoff`` exit 0), and ``make handoff`` passed.
The read-back found both abstracts equal to release 1.0's::

    ABSTRACT PASS acl_lane: outline, 225 pins with 259 port shapes, 5 obstructions as in flow/handoff/released/acl_lane.lef.shape
    ABSTRACT PASS acl_top: outline, 1592 pins with 1602 port shapes, 7 obstructions as in flow/handoff/released/acl_top.lef.shape

but two rows of the top's timing views stayed over the 20 ps limit: the AHB
inputs, whose views give 0.037 ns (slow) and 0.022 ns (fast) less setup than
flat timing in every mode, and the test inputs, 0.087 ns (slow) and 0.049 ns
(fast) less in function, bist and tap. Both views are pessimistic, so the chip
would see less slack than the block has. The cause was not looked into, and
``17997c8`` is not released.


Cause of the view rows on ``17997c8``
-------------------------------------

The rows were read port by port on the build of ``17997c8``. The top's
timing session that writes the views (top netlist, lane views, extracted
wires) gives every AHB input exactly the slack of flat timing, so the lanes
are not the cause. The difference comes from the input wires between the
north and south pins and their first cells. The chip's driver (``sg13g2_buf_4``
in the hand-off constraints) sees such a wire's resistance in flat timing,
which shields part of its capacitance, while the view can only give the
whole capacitance as a lumped pin load. For ``haddr[2]`` the driver's delay is
0.324 ns in flat timing and 0.370 ns against the view, with the same 0.308 pF.
The same extra delay makes the view's hold optimistic by as much: 36 inputs
read over 20 ps more hold slack in the view than in flat timing at the slow
corner (``hwdata[8]`` 0.079 ns) and 16 at the fast corner (0.041 ns). Only the
setup rows fail the limit, because each row compares the interface's worst
port, but the view is wrong in both directions on these ports.

The resistance is in the routes. The edge pins stand on every TopMetal1
track of their stretch of edge, and 80 of the 270 south nets, with most of
the north ones, run along the strip between the die edge and the lanes and up
the channel or a side margin on Metal2 to Metal5 instead of straight down
TopMetal1 over their lane: ``haddr[2]`` has 858 um of Metal4 and 604 ohm,
``scan_in[11]`` 927 ohm. A session that routes one such net alone takes it
straight down TopMetal1; with the 534 edge nets alone the global router
detours 64 of them in its first pass and about 300 after its congestion
rounds, which never clear 18 overloaded routing-cell edges at the lanes'
spine-side boundary.

Tried at global route, counting edge nets with over 100 um of lower-metal
route outside the spine. "All nets" routes the whole top, "edge nets" only
the 534 nets of the north and south pins:

==========================================================  =========  ==========
Change                                                      Routed     Edge nets
==========================================================  =========  ==========
none (``17997c8``'s placement)                              all nets   404
lower metals closed in the strips along the north and       all nets   298
south edges
top's TopMetal1 straps held 15 um back from the spine's     all nets   420
edges (placed again)
Metal2 to Metal5 blocked in the strips along the north      all nets   66
and south edges
none (``17997c8``'s placement)                              edge nets  322
TopMetal1 alone asked for on the edge nets                  edge nets  286
TopMetal1 tracks at half pitch in the global router         edge nets  316
==========================================================  =========  ==========

Only the blockages come near. They left the spine with over twice the
horizontal overflow (1,436 routing cells against 662 after the repairs), and
detailed routing then left 203 violations, all on TopMetal1 at the edge pins,
where the nets that still had to move sideways took the top metal.
None of these keeps the nets on TopMetal1 with a clean route. A full top layout with the
clock pins' wide rule (four times the width on Metal2 to Metal5) on every
edge input net routed with no violation and kept the flow's timing (capture
+0.039 ns setup at the slow corner, hold +0.069 ns at the fast corner). The
driver's delay against a lumped load then exceeds flat timing's by at most
0.062 ns (``desc1_data[49]``), against 0.108 ns on ``17997c8``, and on 32
inputs by over 15 ps, against 74. That is not enough for the 20 ps limit, so
the change was not taken. What is left is to put the first cell of every edge
input next to its pin, which needs rows in the strips along the north and
south edges with their own supply, or to keep these nets on TopMetal1 over
their lanes.

The edge inputs straight down TopMetal1 (``e19a773``)
-----------------------------------------------------

The top's flow now keeps these nets on TopMetal1 (``flow/acl_top/edge_inputs.tcl``,
called from the global route and antenna stages):

- Each north and south input but ``clk``, ``hclk`` and ``tck`` gets its first
  cell, a buffer, in line with its pin in the first or second spine row next
  to its lane (by turns along the edge), with an antenna diode beside it:
  194 buffers that placement gave the nets moved there and 149 were added,
  for the descriptor inputs that ran straight into the lanes' pins. The cells
  and nets are kept from repair.
- While the global router lays out every other net, each such pin's own
  TopMetal1 track is held by an obstruction from the pin to its buffer's row.
  The obstructions then go, and the flow writes the net's guides as the
  global router writes them: the pin's routing cell, the column on
  TopMetal1, and the loads' routing cells on every layer.
- A pin whose track passes within TopMetal1's spacing of a supply strap takes
  a free track within six of its own (one net); where there is none (five
  descriptor inputs and ``test_mode``, each 2.24 um from a lane strap's edge
  among pins on every track) the net keeps the router's route with the clock
  pins' wide rule.

Steps that did not serve, each judged on a detailed route of the top (about
two minutes here): guides alone, without the held tracks, left 1,881
violations, all on TopMetal1 over the lanes, because the other nets' global
routes used the same tracks; guides two routing cells wide let the detailed
router put two nets on one track (3,126 after the first call); buffers left
in their own rows deep in the spine held TopMetal1 across it and the reset
into ``u_lane0`` missed its capture path. With the held tracks and the rows
next to the lanes the detailed route closed with no violation.

An own probe on the worktree's layout before the clean run (each input's
driver, ``sg13g2_buf_4``, against the extracted wire and against the view's
lumped load, slow corner) read at most 0.033 ns of difference
(``desc0_data[0]``, one of those six) and two ports over 20 ps, against 0.108 ns
and 44 ports on ``17997c8``.

Candidate e19a773
-----------------

Clean run from 18:12, ``make -k signoff`` exit 2 in 3,534 s::

    PASS  slack        105 of 105 items passed, 385 s            (acl_lane)
    SIGNOFF PASS acl_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   36 of 46 items passed, 341 s              (acl_top)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst max_cap14554/X 356.8 fF (at most 300), max_cap14550/X 348.8 fF (at most 300)
    PASS  slack        120 of 120 items passed, 341 s
    FAIL  clocks       50 of 55 items passed, 743 s
            fail slew/func/typ_1p20V_25C: 154.53 ps (at most 150), u_update.u4_data[45]$_DFF_P_/CLK; 2 of 3315 pins over
    PASS  drc          3 of 3 items passed, 1298 s
    SIGNOFF FAIL acl_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, faults, record
    capture_slow: FLAT FAIL: capture_slow: setup slack -0.027 ns

The top read +0.138 ns of setup, +0.035 ns of hold and 144.6 mW; every other
own check passed (scan, BIST in 11 cases, X check, TAP window, partition skew,
hold share, strict antenna deck with no marker). ``make handoff`` passed.
``make handoff-check`` then stopped in the lane's read-back: a spare cell's
open output has no net, and the read-back asked for the net's pins. The
build of ``17997c8`` shows the same stop, which its record above missed.
With the read-back fixed (``00ef481``) the whole read-back of ``e19a773``'s
build passed::

    ABSTRACT PASS acl_lane: outline, 225 pins with 259 port shapes, 5 obstructions as in flow/handoff/released/acl_lane.lef.shape
    ABSTRACT PASS acl_top: outline, 1592 pins with 1602 port shapes, 7 obstructions as in flow/handoff/released/acl_top.lef.shape
    HANDOFF CHECK PASS: 43 checks, the views' comparison in build/handoff-check/comparison.tsv

Every row of the top's views lies within 17 ps of flat timing (worst: test
outputs in shift, setup, slow), the test inputs within 8 ps and the AHB
inputs within 3 ps in every mode, against 0.087 and 0.037 ns on ``17997c8``.

The three failures come from the ECO stage on the new routes, and
``949fec1`` answers them:

- The two buf_1 were added by the ECO's repair, which estimates a new wire
  from placement at about 0.21 fF a micron, where these 640 um wires
  extracted at over 0.5. The ECO now extracts its routed result and sizes up
  any buffer or inverter over its Liberty limit, then routes its nets again.
- The two registers lie under the token memory on a leaf whose buffer and six
  other registers are above it. The ECO now gives registers over 0.145 ns of
  clock slew at the slow corner (where these read 0.164 ns, and no other
  register over 0.150) a buffer of their own beside them on the same leaf.
- The lanes' clocks 0.3 ns late did not help flat timing, whose budget
  reference for ``rst_n`` is a lane register and moves with them. They are
  0.2 ns late again, as in ``17997c8``, where the ECO's repair then works on
  the reset into the lanes.

Candidate 949fec1
-----------------

Clean run from 20:01, ``make -k signoff SIGNOFF_FLAGS=--record`` exit 0 in
3,880 s::

    PASS  slack        105 of 105 items passed, 658 s            (acl_lane)
    PASS  drc          3 of 3 items passed, 858 s                (acl_lane)
    SIGNOFF PASS acl_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   46 of 46 items passed, 328 s              (acl_top)
    PASS  slack        120 of 120 items passed, 330 s            (acl_top)
    PASS  clocks       55 of 55 items passed, 798 s              (acl_top)
    PASS  drc          3 of 3 items passed, 1506 s               (acl_top)
    SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks::

    skew slow: across partitions 0.253 ns, at the lane ports 0.419 ns over 1015 registers, limit 0.8 ns: pass
    hold acl_lane: 1087 cells like hold*, 12323.4 of 348631.6 um2 of standard cells, 3.53% (limit 10%)
    hold acl_top: 563 cells like hold*, 7108.8 of 339604.6 um2 of standard cells, 2.09% (limit 10%)
    FLAT TIMING PASS
    TAP WINDOW PASS slow: update after the edge is not taken, slack 0.104 ns with a margin of 1.25 ns
    XCHECK RESULT PASS 32 outputs at 10631.2 ns
    SCAN balance PASS: longest 1074, shortest 1073 flops (0.09%)
    BIST signoff PASS: 11 cases
    antenna: PASS

=====================================  ============  ============  ============
Figure                                 Lane          Top           Flat
=====================================  ============  ============  ============
setup slack (slow)                     +0.064 ns     +0.118 ns     +0.012 ns
hold slack (fast)                      +0.067 ns     +0.035 ns     +0.065 ns
power                                  24.27 mW      144.6 mW      --
IR drop, worse rail                    0.265%        0.182%        --
cell area, spare cells included        348,276 um2   344,796 um2   --
coverage, lines and branches           100/100%      99.2/99.4%    --
mutants caught, all and control        26/30, 19/20  30/30, 19/20  --
=====================================  ============  ============  ============

Flat timing's worst path is the capture mode's reset into ``u_lane0``
(``rst_n`` to ``u_ring.desc_wen``), +0.012 ns. The lane's layout and figures
equal those of ``17997c8``. ``runs/signoff.csv`` now holds this run's
recorded figures.

``make handoff`` passed, and ``make -k handoff-check`` passed in full::

    ABSTRACT PASS acl_lane: outline, 225 pins with 259 port shapes, 5 obstructions as in flow/handoff/released/acl_lane.lef.shape
    ABSTRACT PASS acl_top: outline, 1592 pins with 1602 port shapes, 7 obstructions as in flow/handoff/released/acl_top.lef.shape
    HANDOFF CHECK PASS: 43 checks, the views' comparison in build/handoff-check/comparison.tsv

Every row of the top's views lies within 17 ps of flat timing on setup (test
outputs in shift, slow) and 10 ps on hold, the test inputs within 7 ps and
the AHB inputs within 3 ps. The manifests name the tree as changed, because
``--record`` had rewritten ``runs/signoff.csv``. Both rehearsals were then
signed off on its layout (*Changes in metal only* record), and its layout was
released as 1.1 at ``274448d``.
