Changes in metal only: the stage on release 1.0 and the two rehearsals
======================================================================

The stage in metal (``make metal-change``) was brought up on the release 1.0
build of ``a3a9776``, copied to ``build/release-1.0``, with
``BASE_SOURCE=a3a9776`` so that the change's copy of the sources is the
release's. Release 1.0 has no spare cells, so its two test changes keep the
function: one lockup latch takes its ``RESET_B`` from the tie-high cell of a
neighbouring latch. Both rehearsals were then written on a build with spare
cells that is not the release (the lane and the top as built at 03:55 and
04:18, copied to ``build/spares-0418``). Every run was pinned to CPUs 8, 9 and
14 with three threads, mostly beside other runs on the same CPUs, so the
times are upper bounds.

Cases
-----

=========================  =======  =========================================================
Case                       Base     Edits
=========================  =======  =========================================================
``lockup_tie_move``        1.0      lane: ``scan_lockup_2_2/RESET_B`` onto
                                    ``scan_lockup_3_3_reset_b``, 265 um east
``top_lockup_tie_move``    1.0      top: ``scan_lockup_14_14/RESET_B`` onto
                                    ``scan_lockup_13_17_reset_b``, 174 um east
``version3``               spares   top: IDCODE bit 28 from ``u_tap.u_version0.u_low`` to
                                    ``u_high`` (2 edits)
``lane_sticky``            spares   lane: ring_full_seen from spare group 14 (flop, mux2,
                                    inv_1, a21oi; 3 new nets, 16 edits)
``metal_wrong_function``   1.0      lane: one ingress data flop's ``D`` on a tie-high net
=========================  =======  =========================================================

Results
-------

=========================  ======  ======  ========  =========  ============  =================
Case                       Nets    DRC     Antenna   Cells      Equivalence   Logic group
=========================  ======  ======  ========  =========  ============  =================
``lockup_tie_move``        2       0       0         as base    both pass     6 + 5 pass
``top_lockup_tie_move``    2       0       0         as base    both pass     5 + 6 pass
``version3``               2       0       0         as base    both pass     5 + 6 pass
``lane_sticky``            11      0       0         as base    both pass     6 + 5 pass
``metal_wrong_function``   2       0       0         as base    lane fails    not run
=========================  ======  ======  ========  =========  ============  =================

Nets are those the edits touched. DRC and antenna count the router's
violations left and ``check_antennas`` after the stage, and the final stage's
reports agree (all empty). A DEF comparison of ``lockup_tie_move`` against
the base found exactly the two touched nets changed among 15,471, and one of
``top_lockup_tie_move`` the two among 17,787. In every case the untouched
level's final DEF and the lane's LEF came out equal to the base's, byte for
byte. The logic group (sign-off's equiv, rtl, structure, crossings, size and
frozen) passed on both levels, with the level that the change leaves alone
N/A on frozen. The lane's frozen check gave::

    frozen   base_layers, placement, clock_tree, pins, outline, ports: 0 changes
    figures  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2 (lockup_tie_move), 12 (lane_sticky)

For ``version3`` the top's figures read ``cells_removed 1`` and
``nets_rerouted 1`` while every kept item passed: the tie-low cell that the
bit leaves has no signal pin on a net any more, and the check counts it out
of the netlist, not out of the layout.

Each rehearsal netlist also fails against the unpatched RTL, so the proof
sees the change: ``version3``'s top in 52 s (``NOT-EQUIVALENT``, with spare
flop ``spare_35_flop`` among the unpartnered registers), and
``lane_sticky``'s lane in 13 min 49 s, which is the ring filling to 64 tags
before bit 7 can differ. ``metal_wrong_function`` failed in 1 min 36 s.

The base layer XOR passed at both levels on the 1.0 lane change (14.5 s for
the lane, 56.2 s for the top) and on both rehearsals (``version3`` 9.5 and
62.7 s, ``lane_sticky`` 31.5 and 65.0 s). On the 1.0 lane change the own
checks all passed on the change's folders: flat timing, partition skew and hold share, scan at lane level and
flat (868 and 1,065 flops a chain), BIST in 11 cases, the X check of 32
outputs, the TAP window at both corners and the strict antenna deck with no
marker. ``make metal-change-self-test`` refused all ten bad edit lists with
their own messages and saw the cell check name a moved, a resized, a turned
and an added cell, in 7 s.

The whole sign-off of the changed lane, on ``signoff/changes/acl_lane.toml``
with the release's limits and the frozen table, took 40 min 35 s beside the
other runs and passed::

    PASS  frozen       6 of 6 items passed, 102 s
    PASS  slack        105 of 105 items passed, 2042 s
    PASS  gatesim      22 of 22 items passed, 2230 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acl_lane: 30 passed; not applicable: lock, rebuilt, levels, faults

Its slack (0.273 ns setup, 0.072 ns hold) and every recorded figure equal the
release's. The lock check had nothing to compare in the work tree it ran in,
which has no shared lock folder beside it.

Times
-----

========================================  ===============  ===============
Step                                      Lane             Top
========================================  ===============  ===============
read libraries, database, constraints     0.6 to 0.8 s     26 to 29 s
global route, incremental                 0.3 to 0.5 s     2.5 to 2.7 s
detailed route                            0.6 to 1.2 s     2.0 to 2.3 s
antenna check and cell check              0.3 s            0.3 to 0.4 s
stage session in all                      2.0 to 3.6 s     32 to 35 s
final stage (DEF, netlist, SPEF)          2.2 to 4.9 s     36 to 46 s
views, each corner and the LEF            0.7 to 3.7 s     n/a
GDS merge                                 5 to 9 s         16 to 23 s
synthesis of the patched copy             1.8 to 3.4 s     1.4 to 1.8 s
equivalence of the final netlist          73 to 110 s      3 to 7 s
logic group of sign-off                   46 s             39 to 61 s
XOR of the merged GDS                     9.5 to 31.5 s    56 to 65 s
========================================  ===============  ===============

``make metal-change`` took 61 s for the lane change on release 1.0, 96 s for
the top change, 113 s for ``version3`` and 84 s for ``lane_sticky``. Of the
own checks on the 1.0 lane change, the strict antenna deck took about 12.5
minutes and the rest about 6.

What failed on the way
----------------------

The first stage stopped in ``check_antennas``, which refused a net with
guides and no wire: the latch's old tie net was left with its one pin and the
old route's guides. The stage now clears the guides of a net left with one pin.
The sign-off command refused the top's ``[frozen]`` table on a lane change
(``frozen.start is the final layout itself``), since an untouched level's DEF
equals the base's, so such a level now takes no ``[frozen]`` table. The flat
check's hold share read the lane's Liberty from ``build/acl_lane`` whatever
lane it was given, and the TAP window read both levels from ``build``; both
now take the folders they are given.

On the build with spare cells, the own checks of ``version3`` found faults of
that build, not of the change, and the same on the base itself: flat timing,
the hold share and the TAP window stop at ``link_design``, which refuses 36
spare diodes whose pin ``A`` is on no net, and the flat scan trace of chain 4 breaks at
``_06838_`` (``sg13g2_nor2b_2``), though its simulated delay of 1,074 cycles
is right. Scan at lane level (with the used spare flop still in its chain),
BIST, the X check and the strict antenna deck passed on both rehearsals. The
BIST bench, given the change's model, read IDCODE 0x3AC1_0001 on the changed
top, and the base top fails the same run with 0x2AC1_0001.

What was not run
----------------

No whole sign-off of the top ran on any change, and the whole sign-off of the
lane ran on the 1.0 lane change alone, so neither rehearsal has its timing at
sign-off or its bench on the changed netlists yet. The antenna and DRC failure paths of
the stage were not seen to fail on a real layout, since no test change
breaks a rule; the cell check and every refusal were. The rehearsals rest on
a build that is not the release, and their edit lists name nets by
synthesis's names, which hold only while the layout repeats. The lane's
design file has no sticky run, so the changed lane's netlist is tested for
the sticky bit by equivalence alone, not by gate simulation.
