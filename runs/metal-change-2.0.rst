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
``lane_sticky``'s 16 edits touched 12 nets, the three new ones, the six nets
that the references found and three spare tie nets of groups 14 and 15.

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
touched nets changed (4 of 18,516 in the top, 12 of 15,521 in the lane). The
final stages' DRC and antenna reports
are empty at both levels of both changes, every chain check and the chain
cover (3,506 of 3,506 scan flops in the lane) passed, and the spare check held
every spare to its ties but the four that ``lane_sticky`` used. The XOR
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

The tie nets of the used spares changed little (``spare_15_low_0`` 32.5 to
11.8 um, ``spare_15_high_0`` 37.6 to 31.3 um, ``spare_14_low_0`` 34.2 to
32.9 um, ``spare_14_low_1`` 34.4 to 37.4 um). The spare flop's output also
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

The frozen check found no change to base layers, placement, clock tree,
pins, outline or ports. Both runs read every mode's core clock as 6.666 ns
(``func``, ``capture``, ``bist`` and ``tap``) and the shift clock as 40 ns.

The own checks of ``make signoff`` on the change's folders (``make
metal-change-checks``, which needs no top sign-off) passed on ``version2`` in
20 min 12 s:

=====================  ===========================================================
Check                  ``version2``
=====================  ===========================================================
flat timing            FLAT TIMING PASS, setup +0.127 ns (func, capture and tap at
                       the slow corner), hold +0.089 ns (fast)
partition skew         0.276 ns slow, 0.137 ns fast across partitions (limit
                       0.8 ns)
hold share             2.14% of the lane's cell area, 2.87% of the top's (limit
                       10%)
scan                   lane 876 to 877 flops a chain, flat 1,075 to 1,076, both
                       PASS with ``scan_out`` gated off by ``scan_en``
BIST                   PASS in 11 cases, IDCODE read as 0x2AC1_5001
X check                PASS, 32 outputs
TAP window             PASS at both corners with the 1.25 ns margin, tightest
                       +0.845 ns (slow)
strict antenna deck    PASS, 0 markers on the merged top GDS
=====================  ===========================================================

Timing before and after
-----------------------

The tables are made by ``flow/metal/timing_table.py`` from the runs'
``report.json`` files: the worst slack of the setup kind (setup, recovery,
output setup) and of the hold kind (hold, removal, output hold) in each mode
at the slow and fast corners, in ns, for the base, ``version2`` (change 1)
and ``lane_sticky`` (change 2). The base lane's report is that of
``503aaea``'s recorded sign-off, whose lane is the base's.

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

``lane_sticky`` costs the lane 6 ps of its worst slack, and not on the new
logic. The spare flop's ``RESET_B`` joins the reset leaf ``net6202``, which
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
======================  ===============  ===============  ===============

The patched copy is synthesized anew, so ``lane_sticky``'s synthesis count
differs (within the check's 2%); its layout is the base's with four spare
cells wired in.

What was not run
----------------

The top sign-offs were started once the release run had recorded the top's
figures (``be61e40``), ``lane_sticky``'s at 05:37 and ``version2``'s at
05:49, and had not finished when this was written. ``lane_sticky``'s own
checks follow its top sign-off. The lane's design file has no sticky run, so
the changed lane's netlist is tested for the sticky bit by equivalence alone;
the top's bench runs it on the lane's RTL.
