Changes in metal only: both rehearsals on the base of release 2.0
=================================================================

Release 2.0 (core clock 6.666 ns) is rehearsed with the same two changes as
1.1, made again for its layout: ``version2`` takes the IDCODE of part 0xAC15
from version 1 to version 2 by moving bit 28 back to the tie-low cell of its
pair and bit 29 to the tie-high cell of its pair, and ``lane_sticky`` builds
``ring_full_seen`` and its read path into LANE_STATUS bit 7 from spare cells.
The base is the routed build of ``5209be1``, made from a clean clone of that
commit. The changes were built in a work tree of ``0f9e565``, which differs
from ``5209be1`` only in ``runs/signoff.csv``, so no ``BASE_SOURCE`` was
needed, with ``CHANGES_OUT=build/changes``. The base's lane (final DEF and
LEF) equals that of ``503aaea``'s build byte for byte, so the lane figures
recorded from ``503aaea`` are the base lane's. ``version2``'s runs were pinned
to CPUs 8 to 11 with 4 threads and ``lane_sticky``'s to CPUs 12 to 14 with 3
threads, side by side, while the release run used CPUs 0 to 7.

Both edit lists ran as they stand in ``tests/cases``, and neither names a net
or gate as synthesis did. The top edits of ``version2``::

    disconnect u_tap.u_version0.u_high/L_HI
    connect u_tap.u_version0.u_low/L_LO @u_tap.u_version0.u_high/L_HI
    disconnect u_tap.u_version1.u_low/L_LO
    connect u_tap.u_version1.u_high/L_HI @u_tap.u_version1.u_low/L_LO

The lane edits of ``lane_sticky``::

    net ring_full_seen_next
    connect spare_15_mux2/X ring_full_seen_next
    connect spare_15_mux2/S @u_ring.tags_in_ring[6]/Q
    connect spare_15_mux2/A0 @spare_15_flop/Q
    tie spare_15_mux2/A1 high
    connect spare_15_flop/D ring_full_seen_next
    connect spare_15_flop/RESET_B @u_ring.tags_in_ring[5]/RESET_B
    net ring_full_other
    net ring_full_read_n
    connect spare_14_inv_1/A @u_cfg.cfg_rdata[7]/D<A2
    connect spare_14_inv_1/Y ring_full_other
    connect spare_14_a21oi/B1 ring_full_other
    connect spare_14_a21oi/A2 @spare_15_flop/Q
    connect spare_14_a21oi/Y ring_full_read_n
    connect u_cfg.cfg_rdata[7]/D<A2 ring_full_read_n
    connect spare_14_a21oi/A1 @u_cfg.cfg_rdata[6]/D<A<D<A<A1

References
----------

Each reference was looked up on the base before the first edit, as the stage
logged it:

===============  ====================================  ==========================================
Change           Reference                             Found on the base
===============  ====================================  ==========================================
``version2``     ``@u_tap.u_version0.u_high/L_HI``     net ``_06584_`` (bit 28)
``version2``     ``@u_tap.u_version1.u_low/L_LO``      net ``_06589_`` (bit 29)
``lane_sticky``  ``@u_ring.tags_in_ring[6]/Q``         net ``u_ring.tags_in_ring[6]``
``lane_sticky``  ``@spare_15_flop/Q``                  net ``spare_15_flop_scan_q``
``lane_sticky``  ``@u_ring.tags_in_ring[5]/RESET_B``   net ``net6202``, the reset leaf
``lane_sticky``  ``@u_cfg.cfg_rdata[7]/D<A2``          net ``_02298_``, output of the nor3
                                                       ``_08792_``
``lane_sticky``  ``u_cfg.cfg_rdata[7]/D<A2``           pin ``_08794_/A2`` of the a21oi ahead of
                                                       the response flop
``lane_sticky``  ``@u_cfg.cfg_rdata[6]/D<A<D<A<A1``    net ``net5186``, the status select on
                                                       ``A1`` of the a221oi ``_08763_``, whose
                                                       ``A2`` is ``tags_in_ring[6]``
===============  ====================================  ==========================================

``version2``'s four edits touched four nets: the two bit nets and the two tie
cells' own nets (``_06827_`` and ``_06824_``), which are left with no pin.
``lane_sticky``'s 16 edits touched 12 nets: the three new ones, the five
nets that the references found and four tie nets of spare groups 14 and 15.

Stage results
-------------

=======================================  ===================  ===================
Step                                     ``version2``         ``lane_sticky``
=======================================  ===================  ===================
level changed                            top                  lane
stage in metal (``make metal-change``)   passed, 81 s         passed, 60 s
router violations left                   0                    0
antenna nets (``check_antennas``)        0                    0
cell check                               85,515 cells as      53,840 cells as
                                         the base             the base
spare cells used                         none                 4
untouched level's final DEF              lane as the base     top as the base
lane abstract                            as the base          as the base
base layer XOR, lane and top             PASS 9.8 s,          PASS 15.3 s,
                                         PASS 58.2 s          PASS 57.5 s
equivalence, lane and top                EQUIVALENT 65 s,     EQUIVALENT 70 s,
                                         EQUIVALENT 3 s       EQUIVALENT 3 s
=======================================  ===================  ===================

The cell check compares every instance's master, location, orientation and
placement status with the base's. A comparison of the final DEFs with the
base's found every component, pin and supply net alike and exactly the
touched nets changed (4 of 18,516 in the top, 12 of 15,521 in the lane).
The final stages' DRC and antenna reports are empty at both levels of both
changes, every chain check and the chain cover (3,506 of 3,506 scan flops in
the lane) passed, and the spare check held every spare to its ties but the
four that ``lane_sticky`` used. The XOR
compared every base layer of the merged GDS over the whole die and found each
one alike. The equivalence proved each level's final netlist equal to the
patched RTL with ``scan_en`` held at 0 and the lanes compared at their pins.
The equivalence target took 68 s for ``version2`` and 73 s for
``lane_sticky``, nearly all of it in the lane's proof.

Cells used and wires
--------------------

Cell centres and Manhattan distances are taken from the final DEFs, as are
the wire lengths of the touched nets (base, then change; the sum of the routed
segments):

=================  ===========================  ===============  ==========================================
Change             Cell                         Centre (um)      Distance and wires
=================  ===========================  ===============  ==========================================
``version2``       ``u_tap.u_version0.u_low``   (2091.4, 954.4)  15.6 um from the a22oi ``_12835_`` that
                                                                 reads bit 28; ``_06584_`` 17.9 to 14.1 um
``version2``       ``u_tap.u_version1.u_high``  (2092.8, 946.9)  14.3 um from the a22oi ``_12839_`` that
                                                                 reads bit 29; ``_06589_`` 11.8 to 15.6 um
``lane_sticky``    ``spare_15_flop``            (271.2, 361.0)   39.3 um from ``u_ring.tags_in_ring[6]``
                                                                 (250.8, 342.1), 16.0 um from
                                                                 ``tags_in_ring[5]``, whose reset leaf
                                                                 ``net6202`` it joins (118.7 to
                                                                 127.5 um); output
                                                                 ``spare_15_flop_scan_q`` 168.4 to
                                                                 297.0 um
``lane_sticky``    ``spare_15_mux2``            (282.7, 361.0)   11.5 um from the flop, 50.8 um from
                                                                 ``tags_in_ring[6]``; select net
                                                                 ``u_ring.tags_in_ring[6]`` 760.2 to
                                                                 784.0 um; mux to flop 23.9 um
``lane_sticky``    ``spare_14_inv_1``           (82.3, 368.6)    78.1 um from the nor3 ``_08792_`` that
                                                                 it reads; ``_02298_`` 218.0 to 81.0 um;
                                                                 inverter to a21oi 28.9 um
``lane_sticky``    ``spare_14_a21oi``           (109.7, 364.8)   151.0 um from the a21oi ``_08794_``
                                                                 that it drives (read net 148.3 um),
                                                                 174.1 um from the select's buffer
                                                                 ``fanout5186``; ``net5186`` 57.6 to
                                                                 201.7 um
=================  ===========================  ===============  ==========================================

The group ties lost the pins that the edits took and gained the mux's
``A1`` (``spare_15_low_0`` 32.5 to 11.8 um, ``spare_15_high_0`` 37.6 to
31.3 um, ``spare_14_low_0`` 34.2 to 32.9 um, ``spare_14_low_1`` 34.4 to
37.4 um). The spare flop's output also
feeds the scan input of ``u_cfg.clear_done``, its successor on the chain,
which is why its net was already 168 um long in the base.

Sign-off and own checks
-----------------------

Each level's sign-off ran on the change's own configuration and output
folder, with its record check against ``runs/signoff.csv`` (the 2.0 lane's
figures of ``0f9e565``). ``version2`` leaves the lane as the base's, so its
lane sign-off is that of the base layout on the changed sources, with no
``[frozen]`` table. Other runs shared CPUs 8 to 14 for much of the time, so
the times are upper bounds.

``version2``'s lane, in 37 min 57 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 487 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  slack        99 of 99 items passed, 1802 s
    PASS  gatesim      22 of 22 items passed, 2001 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acl_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lane_sticky``'s lane, in 46 min 11 s::

    PASS  frozen       6 of 6 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  drc          3 of 3 items passed, 2299 s
    PASS  slack        99 of 99 items passed, 2334 s
    PASS  gatesim      22 of 22 items passed, 2522 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acl_lane: 31 passed; not applicable: rebuilt, levels, faults

The top sign-offs were started once the release run had recorded the top's
figures in ``runs/signoff.csv`` (``be61e40``), so that their record check
read the release's top rows. ``version2``'s top, in 98 min 31 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  slack        120 of 120 items passed, 3553 s
    PASS  bench        16 of 16 items passed, 4655 s
    PASS  gatesim      22 of 22 items passed, 5378 s
    PASS  drc          3 of 3 items passed, 5521 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acl_top: 32 passed; not applicable: rebuilt, faults

``lane_sticky``'s top, which is the base's top layout on the changed lane's
views, in 108 min 18 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 2717 s
    PASS  bench        17 of 17 items passed, 5168 s
    PASS  drc          3 of 3 items passed, 5575 s
    PASS  slack        120 of 120 items passed, 5601 s
    PASS  gatesim      24 of 24 items passed, 5742 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, rebuilt, faults

Each top's levels check read its own change's passing lane report. The top's
bench of ``lane_sticky`` holds the sticky run, which passed on the patched
RTL and, in gate-level simulation, on the top's synthesized and final
netlists with the lane's patched RTL inside.

The frozen checks found no change to base layers, placement, clock tree,
pins, outline or ports. Every run read the core clock as 6.666 ns in ``func``,
``capture``, ``bist`` and ``tap`` and as 40 ns in ``shift``. At the top,
``hclk`` was 10 ns (40 ns in ``shift``) and ``tck`` 50 ns.

The own checks of ``make signoff`` on the change's folders (``make
metal-change-checks``, which needs no top sign-off) passed on both changes,
in 20 min 12 s on ``version2`` and 13 min 21 s on ``lane_sticky``:

===================  =============================  =============================
Check                ``version2``                   ``lane_sticky``
===================  =============================  =============================
flat timing          PASS, setup +0.127 ns, hold    PASS, the same figures
                     +0.089 ns
parasitics in flat   3 drivers without them         5 (limit 5), as in the
timing               (limit 5)                      release run
partition skew       0.276 ns slow, 0.137 ns fast   the same
                     (limit 0.8 ns)
hold share           lane 2.14%, top 2.87%          the same
                     (limit 10%)
scan, lane and flat  PASS, 876 to 877 and 1,075     PASS, the same counts, the
                     to 1,076 flops a chain         used spare flop on its chain
BIST                 PASS in 11 cases, IDCODE       PASS in 11 cases
                     read as 0x2AC1_5001
X check              PASS, 32 outputs               PASS, 32 outputs
TAP window           PASS at both corners,          PASS, the same slacks
                     tightest +0.845 ns (slow)
strict antenna deck  PASS, 0 markers                PASS, 0 markers
===================  =============================  =============================

Flat timing's worst setup path is ``res1_ready`` into lane 1's result head
(func, capture and tap at the slow corner) and its worst hold path
``bus_in[446]`` into the first bus stage, as on the base. The BIST bench
compares the IDCODE with the patched model's value. The parasitics count
stands at its limit without any help from the changes: the five drivers are
the edge buffer ``edge_buffer12981`` and the unused cell of each version
bit's tie pair, each of which drives a net with no load. ``version2`` leaves
the tie-high cell of bit 28 and the tie-low cell of bit 29 with no net at
all, so they count as open outputs and its count falls to 3. A change that
left one more driven net without parasitics would fail flat timing.

Timing before and after
-----------------------

The tables are made by ``flow/metal/timing_table.py`` from the runs'
``report.json`` files: the worst slack of the setup kind (setup, recovery,
output setup) and of the hold kind (hold, removal, output hold) in each mode
at the slow and fast corners, in ns, for the base, ``version2`` (change 1)
and ``lane_sticky`` (change 2). The base lane's report is that of
``503aaea``'s recorded sign-off, whose lane is the base's, and the base top's
is the release run's.

Lane:

=======  ======  =====  ======  ========  ========
Mode     Corner  Check  base    change 1  change 2
=======  ======  =====  ======  ========  ========
func     slow    setup  +0.023  +0.023    +0.017
func     slow    hold   +0.300  +0.300    +0.300
func     fast    setup  +0.793  +0.793    +0.793
func     fast    hold   +0.101  +0.101    +0.101
bist     slow    setup  +0.023  +0.023    +0.017
bist     slow    hold   +0.300  +0.300    +0.300
bist     fast    setup  +0.793  +0.793    +0.793
bist     fast    hold   +0.101  +0.101    +0.101
capture  slow    setup  +0.062  +0.062    +0.062
capture  slow    hold   +0.300  +0.300    +0.300
capture  fast    setup  +0.793  +0.793    +0.793
capture  fast    hold   +0.101  +0.101    +0.101
shift    slow    setup  +3.076  +3.076    +3.076
shift    slow    hold   +0.319  +0.319    +0.319
shift    fast    setup  +3.508  +3.508    +3.508
shift    fast    hold   +0.101  +0.101    +0.101
tap      slow    setup  +0.023  +0.023    +0.017
tap      slow    hold   +0.300  +0.300    +0.300
tap      fast    setup  +0.793  +0.793    +0.793
tap      fast    hold   +0.101  +0.101    +0.101
=======  ======  =====  ======  ========  ========

Top:

=======  ======  =====  ======  ========  ========
Mode     Corner  Check  base    change 1  change 2
=======  ======  =====  ======  ========  ========
func     slow    setup  +0.200  +0.200    +0.200
func     slow    hold   +0.215  +0.215    +0.215
func     fast    setup  +1.964  +1.964    +1.964
func     fast    hold   +0.056  +0.056    +0.056
bist     slow    setup  +0.200  +0.200    +0.200
bist     slow    hold   +0.215  +0.215    +0.215
bist     fast    setup  +1.964  +1.964    +1.964
bist     fast    hold   +0.056  +0.056    +0.056
capture  slow    setup  +0.200  +0.200    +0.200
capture  slow    hold   +0.215  +0.215    +0.215
capture  fast    setup  +1.964  +1.964    +1.964
capture  fast    hold   +0.056  +0.056    +0.056
shift    slow    setup  +2.161  +2.161    +2.161
shift    slow    hold   +0.215  +0.215    +0.215
shift    fast    setup  +2.994  +2.994    +2.994
shift    fast    hold   +0.056  +0.056    +0.056
tap      slow    setup  +0.200  +0.200    +0.200
tap      slow    hold   +0.215  +0.215    +0.215
tap      fast    setup  +1.964  +1.964    +1.964
tap      fast    hold   +0.056  +0.056    +0.056
=======  ======  =====  ======  ========  ========

``version2`` moves two tie nets, which carry constants and are not timed, so
neither table changes for it. ``lane_sticky`` costs the lane 6 ps of its
worst slack, and not on the new logic. The spare flop's ``RESET_B`` joins the reset leaf ``net6202``, which
gains a pin and 8.8 um of wire, and the reset reaches that net's loads about
0.02 ns later. One of them is the buffer ``rebuffer3582``, which drives the
reset of ``u_cfg.even_men1``. That register's recovery goes from +0.042 to
+0.017 ns, and it becomes the lane's worst path, ahead of the base's worst,
``u_bist.counter[7]`` (+0.023 ns, unchanged). The touched paths, from the
endpoint tables of the lane's sign-off in function
(``timing/func/CORNER/sta.tsv``), in ns:

=============================================  ==========  ==========
Endpoint                                       Slow setup  Fast hold
=============================================  ==========  ==========
``u_cfg.even_men1`` RESET_B, base              +0.042      +0.613
``u_cfg.even_men1`` RESET_B, changed           +0.017      +0.622
``u_cfg.cfg_rdata[7]`` D, base                 +0.909      +0.261
``u_cfg.cfg_rdata[7]`` D, changed              +0.564      +0.259
``spare_15_flop`` D, changed                   +4.648      +0.330
``spare_15_flop`` RESET_B, changed             +0.414      +0.491
``u_ring.tags_in_ring[5]`` RESET_B, base       +0.439      +0.481
``u_ring.tags_in_ring[5]`` RESET_B, changed    +0.416      +0.488
``u_ring.tags_in_ring[6]`` RESET_B, base       +0.402      +0.495
``u_ring.tags_in_ring[6]`` RESET_B, changed    +0.402      +0.495
``u_cfg.clear_done`` SCD, base                 +5.495      +0.204
``u_cfg.clear_done`` SCD, changed              +5.327      +0.244
=============================================  ==========  ==========

The RESET_B rows give recovery and removal. The read path into
``cfg_rdata[7]`` loses 0.346 ns through the inverter and a21oi of group 14,
151 um from the gate they feed, and keeps 0.56 ns. Hold at the fast corner
moves by 0.04 ns at most, upwards, on the spare flop's scan path.

Sign-off figures against the recorded ones (the record check's items, all
within its tolerances):

======================  ===============  ===============  ===============
Figure                  Recorded         ``version2``     ``lane_sticky``
======================  ===============  ===============  ===============
lane setup slack        0.022711 ns      0.022711 ns      0.016823 ns
lane hold slack         0.101307 ns      0.101307 ns      0.101307 ns
lane cell area          342,873 um2      342,873 um2      342,873 um2
lane wire length        1,408,371 um     1,408,371 um     1,408,715 um
lane power              26.575 mW        26.575 mW        26.574 mW
lane synthesis cells    10,135           10,135           10,127
lane timed endpoints    39,963           39,963           39,972
top setup slack         0.200023 ns      0.200023 ns      0.200023 ns
top hold slack          0.055703 ns      0.055703 ns      0.055703 ns
top cell area           347,877 um2      347,877 um2      347,877 um2
top wire length         4,264,220 um     4,264,220 um     4,264,220 um
top power               158.471 mW       158.471 mW       158.466 mW
top synthesis cells     9,523            9,526            9,516
======================  ===============  ===============  ===============

The patched copy is synthesized anew, so the synthesis counts differ from
the recorded ones (within the check's 2%); the layouts are the base's with
the edited nets alone routed again.

What was not run
----------------

Every step above ran and passed. The lane's design
file has no sticky run, so the changed lane's netlist is tested for the
sticky bit by equivalence alone, and the top's runs of it, on RTL and on the
top's netlists, take the lane's patched RTL. The equivalence of the change's
netlists with the unpatched RTL, which would show that the proof sees the
change, was not run again on this base, nor was ``make metal-change-self-test``.
The stage's antenna and DRC failure paths were not seen to fail on a real
layout, since neither change breaks a rule, and no spare diode was needed.

Superseded: both rehearsals on the release candidate 503aaea
------------------------------------------------------------

This section is kept as a record only. The candidate's top misses the TAP
window, which ``b08823a`` mends, so the candidate is not 2.0's base and its
figures below stand for no release. Before the release run, both changes were made on the release candidate's
build of ``503aaea``, a clean clone of that commit built on CPUs 0 to 7
(``BASE=/var/cache/gahnite-release/rc-503aaea/build``). They ran in a work
tree of ``2409020``, pulled to ``0f9e565`` for the lane sign-offs and
``version2``'s first top sign-off, and to ``8b91ec8`` for the two top
sign-offs after it, with ``CHANGES_OUT=build/changes``.
The sign-off runs took the change's sources from ``503aaea``
(``BASE_SOURCE=503aaea``), whose RTL, bench, model and design files are
those of every later commit. Every run was pinned to CPUs 8 to 14 with 7
threads (``-j 7`` for sign-off). Other sign-off runs and a landing check
shared those CPUs for most of the time, so the times below are upper bounds.

The candidate's lane is the release's, but its top is not:

=====  ====================================  ====================================
Level  Final DEF of ``503aaea``'s candidate  Final DEF of the release (``5209be1``)
=====  ====================================  ====================================
lane   sha256 ``68825ce3...318de5``          the same, byte for byte
top    sha256 ``f76eda77...cde1ab5``         ``f2ba4081...2d9e44``, differs
=====  ====================================  ====================================

The release's top ECO (``b08823a``) adds the two delay cells
``tap_start_delay_0`` and ``tap_start_delay_1`` ahead of the TAP start's
core synchronizer and moves the fillers around them. So every lane figure
below holds for the release's lane, and every top figure holds for the
candidate's top alone. The lane's LEF is the same in both builds. To see
whether ``version2`` still applies, its stage, XOR and equivalence were run
again on the release's top (last part of this section).

Edit lists and references
~~~~~~~~~~~~~~~~~~~~~~~~~

Both edit lists ran as they stand in ``tests/cases`` and as listed at the
start of this record. On the candidate every reference found the same net or
pin as on the release base (table *References* above): the bit nets
``_06584_`` and ``_06589_`` in the top, and in the lane ``net6202``,
``_02298_`` (the nor3 ``_08792_``), pin ``_08794_/A2`` and ``net5186``
(the select on ``A1`` of the a221oi ``_08763_``, whose ``A2`` is
``tags_in_ring[6]``). The stage logged each one, for example::

    metal: lane.edits:21: @u_cfg.cfg_rdata[7]/D<A2 is net _02298_
    metal: lane.edits:26: u_cfg.cfg_rdata[7]/D<A2 is _08794_/A2
    metal: lane.edits:32: @u_cfg.cfg_rdata[6]/D<A<D<A<A1 is net net5186

The new spare placement keeps groups 0 to 27 where the grid put them, and
adds groups 28 to 33 along the rule ways' channel at y = 697 to 713 um, over
400 um from the logic that ``lane_sticky`` serves. A query over every group
ranked them by the distance of their cells to that logic. For the sticky flop
and its mux, group 15's flop stands 39.3 um from ``u_ring.tags_in_ring[6]``,
and the next group's flop (group 14) 182.8 um. For the inverter and a21oi of
the read path, the sum of their four wires to the nor3, to each other, to
the select's buffer and to ``_08794_`` is 434 um in group 14, against 683 um
in group 22 and 717 um in group 7, the next best. So groups 14 and 15 are
still the nearest, and ``lane.edits`` was left as it is.

Spare cells and wires
~~~~~~~~~~~~~~~~~~~~~

Cell centres and Manhattan distances come from the databases, and wire
lengths are the routed lengths of the nets in the base's and the change's
final databases:

=================  ===========================  ===============  ======================================
Change             Cell                         Centre (um)      Distance to the logic it serves
=================  ===========================  ===============  ======================================
``version2``       ``u_tap.u_version0.u_low``   (2091.4, 954.5)  15.7 um from the a22oi ``_12835_``
                                                                 that reads bit 28
``version2``       ``u_tap.u_version1.u_high``  (2092.8, 946.9)  14.3 um from the a22oi ``_12839_``
                                                                 that reads bit 29
``lane_sticky``    ``spare_15_flop``            (271.2, 361.0)   39.3 um from ``tags_in_ring[6]``,
                                                                 16.0 um from ``tags_in_ring[5]``
``lane_sticky``    ``spare_15_mux2``            (282.7, 361.0)   50.8 um from ``tags_in_ring[6]``
``lane_sticky``    ``spare_14_inv_1``           (82.3, 368.6)    78.1 um from the nor3 ``_08792_``
``lane_sticky``    ``spare_14_a21oi``           (109.7, 364.8)   151.0 um from ``_08794_``, 174.1 um
                                                                 from the select's buffer
                                                                 ``fanout5186``, 165.3 um from the
                                                                 sticky flop
=================  ===========================  ===============  ======================================

==========================  ===============  ======  ======
Net                         Role             Base    Change
==========================  ===============  ======  ======
``_06584_`` (top)           bit 28           17.9    14.1
``_06589_`` (top)           bit 29           11.8    15.6
``u_ring.tags_in_ring[6]``  mux select       761.2   784.3
``spare_15_flop_scan_q``    sticky flop Q    168.4   297.6
``net6202``                 flop reset       119.7   129.1
``ring_full_seen_next``     mux to flop D    new     23.9
``_02298_``                 nor3 output      218.0   81.0
``ring_full_other``         inverter output  new     28.9
``ring_full_read_n``        read path        new     148.6
``net5186``                 status select    57.6    201.7
``spare_15_low_0``          group 15 tie     33.8    11.9
``spare_15_high_0``         group 15 tie     38.2    32.0
``spare_14_low_0``          group 14 tie     35.2    33.8
``spare_14_low_1``          group 14 tie     35.6    37.4
==========================  ===============  ======  ======

Lengths are in um. The tie cells' own nets of ``version2`` (``_06827_`` and
``_06824_``) had one pin and no wire, and are left with none.

Stage, XOR and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ===================  ===================
Step                                     ``version2``         ``lane_sticky``
=======================================  ===================  ===================
stage in metal (``make metal-change``)   passed, 73 s         passed, 50 s
edits, nets touched                      4 edits, 4 nets      16 edits, 12 nets
router violations left                   0                    0
antenna nets (``check_antennas``)        0                    0
cell check                               85,515 cells as      53,840 cells as
                                         the base             the base
spare cells used                         none                 4
untouched level's final DEF              lane as the base     top as the base
lane abstract                            as the base          as the base
base layer XOR, lane and top             PASS 9.3 s,          PASS 11.8 s,
                                         PASS 51.3 s          PASS 54.4 s
equivalence, lane and top                EQUIVALENT 50 s,     EQUIVALENT 57 s,
                                         EQUIVALENT 2 s       EQUIVALENT 3 s
=======================================  ===================  ===================

The stage's session took 24.9 s in the top (22.3 s of it reading) and 1.5 s
in the lane. The final stages' DRC and antenna reports are empty, every
chain check passed (3,506 of 3,506 scan flops in the lane's chains, 876 and
877 a segment), and the spare check held every spare to its ties but the
four that ``lane_sticky`` used::

    spares: 611 spare cells as placed, 4 of them used by a change in metal, the others with inputs tied and outputs open

The XOR and the equivalence passed again, with the same verdicts, after the
own checks below.

Sign-off on the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's sign-off ran on the change's own configuration and output
folder, with the lock check against the locked limits beside the work tree.
The lane runs took the record of ``0f9e565`` (the lane's figures of
``503aaea``). ``version2``'s first top run took the top's rows of
``9b5d0aa``, which were all that had been recorded when it started. The
release's figures of the top (``be61e40``) came later, and ``lane_sticky``'s
top run and a second run of ``version2``'s top took them.

=================  =====  ======================================  ===========
Change             Level  Verdict                                 Run time
=================  =====  ======================================  ===========
``version2``       lane   SIGNOFF PASS, 30 checks passed          28 min 46 s
``version2``       top    first run: SIGNOFF FAIL on record       about 55 min
                          alone, 31 checks passed
``version2``       top    second run: SIGNOFF PASS, 32 checks     22 min 1 s
                          passed
``lane_sticky``    lane   SIGNOFF PASS, 31 checks passed          40 min 24 s
``lane_sticky``    top    SIGNOFF PASS, 31 checks passed          38 min 59 s
=================  =====  ======================================  ===========

The verdict lines::

    version2 lane     SIGNOFF PASS acl_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    version2 top      SIGNOFF FAIL acl_top (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
    version2 top      SIGNOFF PASS acl_top: 32 passed; not applicable: rebuilt, faults
    lane_sticky lane  SIGNOFF PASS acl_lane: 31 passed; not applicable: rebuilt, levels, faults
    lane_sticky top   SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, rebuilt, faults

``version2``'s first top run failed on two figures of the older record::

    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 986, recorded as 970 (within 0.02)
            fail power_mw: 158.48, recorded as 162.34 (within 3.25)

Both figures are those of the 2.0 layout (986 and 158.47 mW in the release's
record), so this was the record's age, not the change. The second run, on
the same layout, passed every item of the release's record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 149 s
    PASS  slack        120 of 120 items passed, 654 s
    PASS  bench        16 of 16 items passed, 984 s
    PASS  gatesim      22 of 22 items passed, 1061 s
    PASS  drc          3 of 3 items passed, 1317 s
    PASS  record       17 of 17 items passed, 0 s

The frozen check of ``version2``'s top and ``lane_sticky``'s lane found no
change to base layers, placement, clock tree, pins, outline or ports. Every run read the
core clock as 6.666 ns in ``func``, ``capture``, ``bist`` and ``tap`` and
40 ns in ``shift``. The top's bench and gate-level runs of ``lane_sticky``
include the sticky run (``run/test=sticky`` and ``final/test=sticky``,
passing from four start states). They take the lane as RTL, so the changed
lane's netlist is checked for the sticky bit by equivalence alone.

Sign-off figures against the records (the record check's items):

======================  =============  =============  ===============
Figure                  Recorded       ``version2``   ``lane_sticky``
======================  =============  =============  ===============
lane setup slack        0.022711 ns    0.022711 ns    0.016823 ns
lane hold slack         0.101307 ns    0.101307 ns    0.101307 ns
lane cell area          342,873 um2    342,873 um2    342,873 um2
lane wire length        1,408,371 um   1,408,371 um   1,408,715 um
lane power              26.575 mW      26.575 mW      26.574 mW
lane synthesis cells    10,135         10,135         10,127
top setup slack         0.200023 ns    0.191795 ns    0.191795 ns
top hold slack          0.055703 ns    0.056174 ns    0.056174 ns
top cell area           347,877 um2    347,862 um2    347,862 um2
top wire length         4,264,220 um   4,265,632 um   4,265,632 um
top power               158.471 mW     158.479 mW     158.473 mW
top excepted endpoints  986            986            986
======================  =============  =============  ===============

The top's recorded column is the release's (``be61e40``). Its top is 15 um2
larger, by the two delay cells, and 8 ps better in setup on the same path
(the token macro's ``A_DOUT[27]`` to ``u_update.read_data[59]``). Every
figure of ``version2``'s top is within the record check's tolerances of
these, as the second run's record check found.

Own checks on the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-change-checks`` on the change's folders, with the XOR and the
equivalence after it, took 17 min 4 s for ``version2`` and 14 min 55 s for
``lane_sticky``. The results are the same for both changes:

=====================  ======================================================
Check                  Result
=====================  ======================================================
flat timing            FLAT TIMING PASS, setup +0.129 ns (``res1_ready``,
                       slow), hold +0.090 ns (fast)
partition skew         0.251 ns slow, 0.129 ns fast across partitions
                       (limit 0.8 ns)
hold share             2.14% of the lane's cell area, 2.87% of the top's
                       (limit 10%)
scan                   lane 876 to 877 flops a chain, flat 1,075 to 1,076,
                       both PASS with ``scan_out`` gated off by ``scan_en``
BIST                   PASS in 11 cases. ``version2``'s bench, given the
                       change's model, read IDCODE 0x2AC1_5001
X check                PASS, 32 outputs
TAP window             FAIL at the slow corner, PASS at the fast one
strict antenna deck    PASS, 0 markers on the merged top GDS
=====================  ======================================================

The TAP window fails exactly as on the candidate's own run::

    TAP WINDOW FAIL slow: trst_n after the edge lets BIST run, slack -0.360 ns with a margin of 1.25 ns
    TAP WINDOW FAIL slow: update after the edge is not taken, slack -0.174 ns with a margin of 1.25 ns

This is the fault that ``b08823a``'s two delay cells mend, so neither
change can pass it on this top, and ``make metal-change-signoff`` ends with
an error at the own checks for both.

Timing on the candidate
~~~~~~~~~~~~~~~~~~~~~~~

The tables are made by ``flow/metal/timing_table.py`` as above. The lane's
base is the candidate's recorded sign-off. No sign-off report of the
candidate's top was made, so the top's base column is the release's top,
which differs from the candidate's by the ECO above.

Lane (``version2`` is change 1, ``lane_sticky`` change 2):

=======  ======  =====  ======  ========  ========
Mode     Corner  Check  base    change 1  change 2
=======  ======  =====  ======  ========  ========
func     slow    setup  +0.023  +0.023    +0.017
func     slow    hold   +0.300  +0.300    +0.300
func     fast    setup  +0.793  +0.793    +0.793
func     fast    hold   +0.101  +0.101    +0.101
bist     slow    setup  +0.023  +0.023    +0.017
bist     slow    hold   +0.300  +0.300    +0.300
bist     fast    setup  +0.793  +0.793    +0.793
bist     fast    hold   +0.101  +0.101    +0.101
capture  slow    setup  +0.062  +0.062    +0.062
capture  slow    hold   +0.300  +0.300    +0.300
capture  fast    setup  +0.793  +0.793    +0.793
capture  fast    hold   +0.101  +0.101    +0.101
shift    slow    setup  +3.076  +3.076    +3.076
shift    slow    hold   +0.319  +0.319    +0.319
shift    fast    setup  +3.508  +3.508    +3.508
shift    fast    hold   +0.101  +0.101    +0.101
tap      slow    setup  +0.023  +0.023    +0.017
tap      slow    hold   +0.300  +0.300    +0.300
tap      fast    setup  +0.793  +0.793    +0.793
tap      fast    hold   +0.101  +0.101    +0.101
=======  ======  =====  ======  ========  ========

Top (base column from the release's top):

=======  ======  =====  ======  ========  ========
Mode     Corner  Check  base    change 1  change 2
=======  ======  =====  ======  ========  ========
func     slow    setup  +0.200  +0.192    +0.192
func     slow    hold   +0.215  +0.217    +0.217
func     fast    setup  +1.964  +1.964    +1.964
func     fast    hold   +0.056  +0.056    +0.056
bist     slow    setup  +0.200  +0.192    +0.192
bist     slow    hold   +0.215  +0.217    +0.217
bist     fast    setup  +1.964  +1.964    +1.964
bist     fast    hold   +0.056  +0.056    +0.056
capture  slow    setup  +0.200  +0.192    +0.192
capture  slow    hold   +0.215  +0.217    +0.217
capture  fast    setup  +1.964  +1.964    +1.964
capture  fast    hold   +0.056  +0.056    +0.056
shift    slow    setup  +2.161  +2.161    +2.161
shift    slow    hold   +0.215  +0.217    +0.217
shift    fast    setup  +2.994  +2.994    +2.994
shift    fast    hold   +0.056  +0.056    +0.056
tap      slow    setup  +0.200  +0.192    +0.192
tap      slow    hold   +0.215  +0.217    +0.217
tap      fast    setup  +1.964  +1.964    +1.964
tap      fast    hold   +0.056  +0.056    +0.056
=======  ======  =====  ======  ========  ========

``version2`` and ``lane_sticky`` give the same top slacks to the
picosecond. The top edits touch only two tie nets, and the changed lane's
Liberty moves no arc by more than 9 ps. Against the release's top, the
candidate's loses 8 ps of setup at the slow corner and gains 2 ps of hold
there. The touched paths of
``lane_sticky`` in the lane are those of the table above, to the picosecond
(the lane is the same layout): the lane's worst path becomes
``u_cfg.even_men1`` recovery at +0.017 ns, and ``cfg_rdata[7]`` keeps
+0.564 ns.

``version2`` on the release's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``version2`` was made again on the release build of ``5209be1``
(``BASE_SOURCE=5209be1``, ``CHANGES_OUT=build/changes-release``). Its
references found the same nets, ``_06584_`` and ``_06589_``, the stage
passed with 0 router violations, 0 antenna nets and 85,515 cells as the
base, the wires came out at 14.1 and 15.6 um as on the candidate, the base
layer XOR passed (lane 10.4 s, top 63.3 s) and both levels proved
EQUIVALENT. This repeats the stage of the rehearsal above on the same base.

Failed or not run on the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP window own check fails on the candidate's top for both changes
(above), and ``version2``'s first top sign-off failed on the older record
alone, which its second run against the release's record passed.
``lane_sticky``'s first top sign-off was stopped from outside about six
minutes in and was run again from the start. The sign-off record of the
candidate's top was never made, so no top table has the candidate's own
base. No level of either change was signed off on the release's top here,
and, as for 1.1, the stage's antenna and DRC failure paths were not seen
on a real layout, since neither change breaks a rule.
