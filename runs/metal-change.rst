Changes in metal only: the stage on release 1.0 and the two rehearsals
======================================================================

The stage in metal (``make metal-change``) was brought up on the release 1.0
build of ``a3a9776``, copied to ``build/release-1.0``, with
``BASE_SOURCE=a3a9776`` so that the change's copy of the sources is the
release's. Release 1.0 has no spare cells, so its two test changes keep the
function: one lockup latch takes its ``RESET_B`` from the tie-high cell of a
neighbouring latch. The two rehearsals, IDCODE version 3 (``version3``) and
the sticky ring-full bit (``lane_sticky``), were then made on the release
candidate's layout of main ``946a3c3``, which ``39dc942`` repeats, copied to
``build/rc-946a3c3``. Runs were pinned to CPUs 8 to 14, mostly beside other
runs, so the times are upper bounds.

That layout is not the base of release 1.1: its hand-off read-back found the
top's south pins moved from release 1.0's places (*Release candidates of
1.1*), and the floorplans now put them back, which changes the top's layout.
The lane's layout is the same in the next candidate, ``17997c8``. Both
rehearsals were made again on the release base, the layout of ``949fec1``
(last section), and the sections between record the runs on the earlier
layouts.

The rehearsals
--------------

``version3`` moves IDCODE bit 28 from the tie-low cell of its pair to the
tie-high one; ``lane_sticky`` builds ``ring_full_seen`` and its read path into
LANE_STATUS bit 7 from spare cells. Both patches and edit lists are in
``tests/cases``.

=================  =====  ==============================  ==============  =============================
Change             Level  Cells used                      Location (um)   New or changed wire
=================  =====  ==============================  ==============  =============================
``version3``       top    ``u_tap.u_version0.u_high``     beside the      bit net ``_06536_``: 9.9 um
                          (tie pair of bit 28)            capture flop    to 13.7 um
``lane_sticky``    lane   ``spare_15_flop``               (262.1, 359.1)  D net 21.8 um, reset leaf
                                                                          ``net4876`` 83.8 to 126.2 um
                          ``spare_15_mux2``               (280.3, 359.1)  ``tags_in_ring[6]`` 537.1 to
                                                                          591.1 um
                          ``spare_14_inv_1``              (81.6, 362.9)   ``_02118_`` 196.3 to 79.2 um
                          ``spare_14_a21oi``              (108.5, 359.1)  select ``_01910_`` 49.1 to
                                                                          173.8 um, flop output 60.3 to
                                                                          203.8 um, read net 140.6 um
=================  =====  ==============================  ==============  =============================

The sticky flop lies 56 um from the ring counter's flop of ``tags_in_ring[6]``
and 46 um from its reset leaf's nearest pin; the inverter lies 78 um from the
nor3 that it reads, and the a21oi 143 um from the a22oi that it drives. The first versions
took the flop from group 14 and its reset from the response flops' leaf,
126 um away. That wire cost the response flops 0.11 ns of reset recovery (the
lane's worst path from +0.139 to +0.027 ns on the earlier candidate
``94069ba``), and the top's capture mode went from +0.100 to -0.017 ns on the
lanes' reset pins, so the flop moved to group 15 on the counter's own leaf.

Timing before and after, as the flow times the final layouts (setup and hold
worst negative slack in ns, every mode at the slow and fast corners):

=======  ==========  ============  ============  ============  ============
Level    Mode        Slow setup    Slow hold     Fast setup    Fast hold
=======  ==========  ============  ============  ============  ============
lane     func        +0.003        +0.218        +0.776        +0.065
lane     shift       +3.049        +0.281        +3.507        +0.107
lane     capture     +0.003        +0.218        +0.776        +0.065
top      func        +0.389        +0.193        +2.496        +0.053
top      shift       +0.926        +0.193        +2.496        +0.053
top      capture     +0.072        +0.193        +2.165        +0.053
=======  ==========  ============  ============  ============  ============

The base and both changes give these figures, but the lane's shift setup of
``lane_sticky`` at +3.050 ns; bist and tap equal func at both levels. The
touched paths of ``lane_sticky`` at the slow and fast corners:

===========================================  ==============  ==============
Endpoint                                     Setup (slow)    Hold (fast)
===========================================  ==============  ==============
``u_cfg.cfg_rdata[7]`` D, base               +1.12           +0.28
``u_cfg.cfg_rdata[7]`` D, changed            +0.88           +0.28
``spare_15_flop`` D                          +5.54           +0.31
``spare_15_flop`` RESET_B (recovery)         +0.99           +0.31
``u_ring.tags_in_ring[6]`` RESET_B, base     +1.04           +0.29
``u_ring.tags_in_ring[6]`` RESET_B, changed  +1.00           +0.30
===========================================  ==============  ==============

Results
-------

=========================  ======  ===  =======  =======  ===========  ===========  =======
Case                       Nets    DRC  Antenna  Cells    Equivalence  Logic group  XOR
=========================  ======  ===  =======  =======  ===========  ===========  =======
``lockup_tie_move``        2       0    0        as base  both pass    both pass    pass
``top_lockup_tie_move``    2       0    0        as base  both pass    both pass    not run
``version3``               2       0    0        as base  both pass    both pass    pass
``lane_sticky``            11      0    0        as base  both pass    both pass    pass
``metal_wrong_function``   2       0    0        as base  lane fails   not run      not run
=========================  ======  ===  =======  =======  ===========  ===========  =======

Nets are those the edits touched. DRC and antenna count the router's
violations left and ``check_antennas`` after the stage, and the final stage's
reports agree (all empty). A DEF comparison of ``lockup_tie_move`` against
the base found exactly the two touched nets changed among 15,471, and one of
``top_lockup_tie_move`` the two among 17,787. In every case the untouched
level's final DEF and the lane's LEF came out equal to the base's, byte for
byte, and the final stages' chain and spare checks passed, with the four
spare cells of ``lane_sticky`` taken out of their ties. The logic group
(sign-off's equiv, rtl, structure, crossings, size and frozen) passed on both
levels of every change, with the level that a change leaves alone N/A on
frozen::

    frozen   base_layers, placement, clock_tree, pins, outline, ports: 0 changes
    lane_sticky lane   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13
    version3 top       cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 1

For ``version3`` the removed cell is the tie-low cell that bit 28 leaves: it
has no signal pin on a net any more, and the check counts it out of the
netlist, not out of the layout, whose items all pass.

The equivalence of the final netlists with the patched RTL (``make
metal-change-equivalence``) proved both levels of both rehearsals, the lane in
72 to 77 s and the top in 3 to 7 s, each verdict ``EQUIVALENT (exit 0): the
Lean checker accepted the certificate of mode replace``, with ``scan_en`` held
at 0 and the lanes compared at their pins. Each rehearsal netlist also fails
against the unpatched RTL, so the proof sees the change: on an earlier build
with spare cells, ``version3``'s top in 52 s (``NOT-EQUIVALENT``) and
``lane_sticky``'s lane in 13 min 49 s, which is the ring filling to 64 tags
before bit 7 can differ. ``metal_wrong_function`` failed in 1 min 36 s.

The base layer XOR passed at both levels of both rehearsals: ``version3`` in
10.4 s (lane) and 57.2 s (top), ``lane_sticky`` in 14.0 and 72.0 s, every
base layer alike. It also passed on the 1.0 lane change (14.5 and 56.2 s).

The own checks on the change's folders passed on both rehearsals: scan at
lane level and flat (875 and 1,073 to 1,074 flops a chain, the used spare
flop still in its chain), BIST in 11 cases, the X check of 32 outputs, the
TAP window at both corners, partition skew, the hold share and the strict
antenna deck with no marker; flat timing passed on ``version3`` and, once
open outputs were no longer counted (below), on ``lane_sticky``. The BIST
bench, given the change's model, read IDCODE 0x3AC1_0001 on ``version3``'s
top, and the candidate's own top fails the same run with 0x2AC1_0001.

Sign-off of the rehearsals
--------------------------

``lane_sticky``'s lane (``make metal-change-signoff-lane``, 28 min 54 s)
passed 29 checks, frozen, equiv, rtl, gatesim, slack, drc and lvs among them,
and failed ``record`` alone::

    FAIL  record       12 of 16 items passed, 0 s
            fail cell_area_um2: 3.4828e+05, recorded as 3.3514e+05 (within 6.7e+03)
            fail setup_slack_ns: 0.063705, recorded as 0.27324 (within 0.15)
    SIGNOFF FAIL acl_lane (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The figures recorded in the checkout are release 1.0's. Against those that
the candidate's own clean run recorded, the change's lane is within 0.1 ps of
setup slack (0.063705 against 0.063819 ns), equal in hold slack (0.067321 ns)
and cell area (348,276 um2), and 0.03% longer in wire (1,404,836 against
1,404,430 um).

``version3``'s lane, which is the candidate's, passed its whole sign-off in
26 min 38 s, with the record check against the figures that the candidate's
own clean run recorded (the ``runs/signoff.csv`` of ``946a3c3``'s clean run,
put in the work tree for the run and not committed here)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acl_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``version3``'s top (22 min 40 s) passed 30 checks, frozen, levels (on the
lane's passing report), equiv, rtl, bench, gatesim, slack, drc and lvs among
them, and failed ``record`` alone, because the candidate's run whose record
file it read had been stopped before the top's figures were recorded::

    PASS  frozen       6 of 6 items passed, 115 s
    PASS  slack        120 of 120 items passed, 541 s
    PASS  drc          3 of 3 items passed, 1356 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 3.4663e+05, recorded as 3.357e+05 (within 6.71e+03)
    SIGNOFF FAIL acl_top (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, faults

Against the figures that the clean run of ``39dc942`` then recorded, every
figure of ``version3``'s top is equal (setup slack 0.03441 ns, hold slack
0.05868 ns, cell area 346,627 um2, power 143.268 mW, wire 4,131,820 um), but
``synth_cells``, 9,510 against 9,459 (+0.54%), since the patched copy is
synthesized anew, and that is within the check's 2%.

``lane_sticky``'s lane then ran again against that record (``39dc942``'s
``runs/signoff.csv``, in the work tree and not committed here) and passed in
15 min 4 s::

    PASS  frozen       6 of 6 items passed, 74 s
    PASS  slack        105 of 105 items passed, 253 s
    PASS  gatesim      22 of 22 items passed, 784 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acl_lane: 30 passed; not applicable: lock, rebuilt, levels, faults

``lane_sticky``'s top, on that passing lane report and the same record,
passed in 31 min 38 s, its bench of 17 runs with the sticky run among them::

    PASS  bench        17 of 17 items passed, 763 s
    PASS  slack        120 of 120 items passed, 802 s
    PASS  drc          3 of 3 items passed, 1894 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acl_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``version3``'s top was not run again against the complete record.

The 1.0 lane change
-------------------

On the 1.0 lane change the own checks all passed: flat timing, partition skew
and hold share, scan at lane level and flat (868 and 1,065 flops a chain),
BIST in 11 cases, the X check of 32 outputs, the TAP window at both corners
and the strict antenna deck. Its whole lane sign-off took 40 min 35 s and
passed::

    PASS  frozen       6 of 6 items passed, 102 s
    PASS  slack        105 of 105 items passed, 2042 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acl_lane: 30 passed; not applicable: lock, rebuilt, levels, faults

Its slack (0.273 ns setup, 0.072 ns hold) and every recorded figure equal the
release's. The lock check had nothing to compare in the work tree it ran in,
which has no shared lock folder beside it. ``make metal-change-self-test``
refused all ten bad edit lists with their own messages and saw the cell check
name a moved, a resized, a turned and an added cell, in 7 s.

Times
-----

========================================  ===============  ===============
Step                                      Lane             Top
========================================  ===============  ===============
read libraries, database, constraints     0.4 to 0.8 s     21 to 29 s
global route, incremental                 0.2 to 0.5 s     1.4 to 2.7 s
detailed route                            0.3 to 1.2 s     0.8 to 2.3 s
antenna check and cell check              0.1 to 0.3 s     0.2 to 0.4 s
stage session in all                      1.4 to 3.6 s     24 to 35 s
final stage (DEF, netlist, SPEF)          1.7 to 4.9 s     26 to 46 s
views, each corner and the LEF            0.4 to 3.7 s     n/a
GDS merge                                 5 to 9 s         16 to 23 s
synthesis of the patched copy             1.2 to 3.4 s     1.4 to 1.9 s
equivalence of the final netlist          70 to 110 s      3 to 7 s
logic group of sign-off                   32 to 46 s       22 to 61 s
XOR of the merged GDS                     10 to 31 s       56 to 72 s
whole sign-off                            15 to 41 min     23 to 32 min
========================================  ===============  ===============

``make metal-change`` took 70 s for ``version3`` and 55 s for
``lane_sticky`` on the candidate, and 61 s and 96 s for the two 1.0 changes.
Of the own checks, the strict antenna deck took about 12.5 minutes and the
rest about 6.

What failed on the way
----------------------

The first stage stopped in ``check_antennas``, which refused a net with
guides and no wire: the latch's old tie net was left with its one pin and the
old route's guides. The stage now clears the guides of a net left with one
pin. The sign-off command refused the top's ``[frozen]`` table on a lane
change (``frozen.start is the final layout itself``), since an untouched
level's DEF equals the base's, so such a level now takes no ``[frozen]``
table. The flat check's hold share read the lane's Liberty from
``build/acl_lane`` whatever lane it was given, and the TAP window read both
levels from ``build``; both now take the folders they are given. On the
candidate the lane's final stage refused the used spare cells as untied and
wanted the chain order beside the changed lane; the stage now lists the
spares it uses and copies the base's chain order. The top's final stage was
not timed again on a changed lane's views, since its input hash did not hold
them; it does now.

On the earlier candidates the own checks found faults of the candidate
itself, since fixed on main: spare diodes with an open pin stopped flat
timing, the hold share and the TAP window at ``link_design``, the flat scan
trace of chain 4 broke at the NOR2B ``scan_out`` gate, and sign-off's
crossings check of the top failed the synchronizer ``u_ahb.u_ack_sync``,
whose first stage also fed a lockup latch. On ``946a3c3`` flat timing still
counted the 1,952 open outputs of the spare cells as drivers without
parasitics, against a limit of 5; it no longer counts open outputs
(``ea49503``), and 4 real ones remain.

What was not run
----------------

The antenna and DRC failure paths of the stage were not seen to fail on a
real layout, since no test change breaks a rule; the cell check and every
refusal were. The rehearsals' edit lists name nets by synthesis's names,
which hold only while the candidate's layout repeats. The lane's design file
has no sticky run, so the changed lane's netlist is tested for the sticky bit
by equivalence alone, not by gate simulation; the top's bench runs it on the
lane's RTL. On that candidate ``version3``'s top had no passing record
check of its own, only the equal figures above; on the base of ``949fec1``
it has (next section).

Both rehearsals on the base of 949fec1
--------------------------------------

Release 1.1's layout is that of candidate ``949fec1``. It changes the top's
layout from the earlier candidates (edge inputs on their own TopMetal1
tracks, the ECO's capacitance and clock rounds), not the lane's. Both
changes were made again from that layout, built in a work tree of
``949fec1`` with the same flow files and thread count as its clean run
(``BASE=build/base-949fec1 BASE_SOURCE=949fec1``, CPUs 8 to 14), with the
edit lists in ``tests/cases`` unchanged: ``_06536_`` is still the version
bit's net, since the top's synthesis did not change. Each level's sign-off
ran on the change's own configuration and output folder, and the record
check read ``949fec1``'s recorded figures (its ``runs/signoff.csv``, put in
the work tree for the runs).

=======================================  =================  =================
Step                                     ``version3``       ``lane_sticky``
=======================================  =================  =================
stage in metal (``make metal-change``)   passed, 86 s       passed, 51 s
base layer XOR, lane and top             PASS, PASS         PASS, PASS
equivalence with the patched RTL         EQUIVALENT         EQUIVALENT
own checks (``metal-change-checks``)     passed, 784 s      passed, 769 s
lane sign-off                            SIGNOFF PASS,      SIGNOFF PASS,
                                         1,010 s            1,001 s
top sign-off                             SIGNOFF PASS,      SIGNOFF PASS,
                                         1,612 s            1,437 s
=======================================  =================  =================

The own checks are those of ``make signoff`` on the change's folders: flat
timing (FLAT TIMING PASS on both), partition skew and hold share, scan at
lane level and flat, BIST in 11 cases, the X check of 32 outputs, the TAP
window at both corners and the strict antenna deck on the merged top GDS (0
markers). The stage's router reported 0 violations and ``check_antennas`` 0
nets on both levels of both changes, so no diode was needed; the spare
diodes were left unused.

Spare cells used and their wires on this base (cell centres; wire lengths
of the routed nets, base and change, read from the final databases):

=================  =====  ======================  ==============  ====================================
Change             Level  Cell                    Centre (um)     Wires
=================  =====  ======================  ==============  ====================================
``version3``       top    ``u_version0.u_high``   (592.3, 924.2)  bit net ``_06536_`` 22.9 um, before
                          in ``u_tap``                            and after; the a22oi that reads it
                                                                  is 18 um away
``lane_sticky``    lane   ``spare_15_flop``       (271.2, 361.0)  D 21.8 um; reset leaf ``net4876``
                                                                  84.4 to 126.9 um
                          ``spare_15_mux2``       (282.7, 361.0)  select ``tags_in_ring[6]`` 538.0 to
                                                                  591.6 um
                          ``spare_14_inv_1``      (82.3, 364.8)   ``_02118_`` 196.6 to 79.2 um
                          ``spare_14_a21oi``      (109.7, 361.0)  ``_01910_`` 50.1 to 174.4 um; inverter
                                                                  to a21oi 29.3 um; flop output 60.3 to
                                                                  203.8 um; read net 140.6 um
=================  =====  ======================  ==============  ====================================

The sticky flop stands 56 um (x plus y) from the ring counter's flop
``u_ring.tags_in_ring[6]`` at (245.0, 330.8), whose output it samples, and on
that flop's reset leaf.

Timing before and after, as the sign-off command's slack check gives it:
the worst slack of the setup kind (setup, recovery, output setup) and of the
hold kind (hold, removal, output hold) in each mode at the slow and fast
corners, for the base (``949fec1``'s clean run), ``version3`` (change 1) and
``lane_sticky`` (change 2). The tables are made by
``flow/metal/timing_table.py`` from the runs' ``report.json`` files; the
script stops on a report without a slack check or with an item it cannot
read, and was seen to stop on both.

Lane (``version3`` leaves the lane as the base's, so its lane is the base
layout signed off again):

=======  ======  =====  ======  ========  ========
Mode     Corner  Check  base    change 1  change 2
=======  ======  =====  ======  ========  ========
func     slow    setup  +0.064  +0.064    +0.064
func     slow    hold   +0.212  +0.212    +0.212
func     fast    setup  +0.824  +0.824    +0.824
func     fast    hold   +0.067  +0.067    +0.067
bist     slow    setup  +0.064  +0.064    +0.064
bist     slow    hold   +0.212  +0.212    +0.212
bist     fast    setup  +0.824  +0.824    +0.824
bist     fast    hold   +0.067  +0.067    +0.067
capture  slow    setup  +0.064  +0.064    +0.064
capture  slow    hold   +0.212  +0.212    +0.212
capture  fast    setup  +0.824  +0.824    +0.824
capture  fast    hold   +0.067  +0.067    +0.067
shift    slow    setup  +3.145  +3.145    +3.145
shift    slow    hold   +0.277  +0.277    +0.277
shift    fast    setup  +3.508  +3.508    +3.508
shift    fast    hold   +0.082  +0.082    +0.082
tap      slow    setup  +0.064  +0.064    +0.064
tap      slow    hold   +0.212  +0.212    +0.212
tap      fast    setup  +0.824  +0.824    +0.824
tap      fast    hold   +0.067  +0.067    +0.067
=======  ======  =====  ======  ========  ========

Top:

=======  ======  =====  ======  ========  ========
Mode     Corner  Check  base    change 1  change 2
=======  ======  =====  ======  ========  ========
func     slow    setup  +0.238  +0.238    +0.238
func     slow    hold   +0.251  +0.251    +0.251
func     fast    setup  +2.608  +2.608    +2.608
func     fast    hold   +0.035  +0.035    +0.035
bist     slow    setup  +0.238  +0.238    +0.238
bist     slow    hold   +0.251  +0.251    +0.251
bist     fast    setup  +2.608  +2.608    +2.608
bist     fast    hold   +0.035  +0.035    +0.035
capture  slow    setup  +0.118  +0.118    +0.118
capture  slow    hold   +0.251  +0.251    +0.251
capture  fast    setup  +2.100  +2.100    +2.100
capture  fast    hold   +0.035  +0.035    +0.035
shift    slow    setup  +1.364  +1.364    +1.364
shift    slow    hold   +0.302  +0.302    +0.302
shift    fast    setup  +2.650  +2.650    +2.650
shift    fast    hold   +0.035  +0.035    +0.035
tap      slow    setup  +0.238  +0.238    +0.238
tap      slow    hold   +0.251  +0.251    +0.251
tap      fast    setup  +2.608  +2.608    +2.608
tap      fast    hold   +0.035  +0.035    +0.035
=======  ======  =====  ======  ========  ========

The touched paths of ``lane_sticky``, from the endpoint tables of the lane's
sign-off in function (``timing/func/CORNER/sta.tsv``), in ns:

================================================  ==========  ==========
Endpoint                                          Slow setup  Fast hold
================================================  ==========  ==========
``u_cfg.cfg_rdata[7]`` D, base                    +1.135      +0.279
``u_cfg.cfg_rdata[7]`` D, changed                 +0.892      +0.279
``spare_15_flop`` D, changed                      +5.543      +0.309
``spare_15_flop`` RESET_B, changed                +1.028      +0.267
``u_ring.tags_in_ring[6]`` RESET_B, base          +1.086      +0.247
``u_ring.tags_in_ring[6]`` RESET_B, changed       +1.037      +0.261
``u_ring.tags_in_ring[3]`` SCD, base              +6.545      +0.164
``u_ring.tags_in_ring[3]`` SCD, changed           +6.303      +0.220
================================================  ==========  ==========

The RESET_B rows give recovery and removal; ``u_ring.tags_in_ring[3]``'s
scan input is fed by the spare flop's output. The read path into
``cfg_rdata[7]`` loses 0.243 ns of its 1.135 ns, and
hold at the fast corner moves by 0.056 ns at most, upwards, on the spare
flop's scan path, whose Q net grew by 143.5 um. No path that the change
touches comes within 0.8 ns of the lane's worst setup slack.

Sign-off figures against the base's (the record check's items; all within
its tolerances):

======================  ===============  ===============  ===============
Figure                  Base             ``version3``     ``lane_sticky``
======================  ===============  ===============  ===============
lane setup slack        0.063819 ns      0.063819 ns      0.063705 ns
lane hold slack         0.067321 ns      0.067321 ns      0.067321 ns
lane cell area          348,276 um2      348,276 um2      348,276 um2
lane wire length        1,404,430 um     1,404,430 um     1,404,836 um
lane power              24.272 mW        24.272 mW        24.271 mW
top setup slack         0.118221 ns      0.118221 ns      0.118221 ns
top hold slack          0.035027 ns      0.035027 ns      0.035027 ns
top cell area           344,796 um2      344,796 um2      344,796 um2
top power               144.586 mW       144.586 mW       144.582 mW
top synthesis cells     9,459            9,510            9,459
======================  ===============  ===============  ===============

The patched copy is synthesized anew, so the top's synthesis count differs
(within the check's 2%); its layout is the base's. ``version3``'s edits
touched two nets (``_06536_``, and the tie-high output's own net
``_06761_``, left with no pin); ``lane_sticky``'s lane edits touched 13 nets
and used four spare cells, and its top took the changed lane's views with
its own cells and wires unchanged: the stage's own check found the top's
final DEF equal to the base's, byte for byte, and sign-off's frozen check is
not applicable at a level without edits. The top's bench of 17 runs, the
sticky run among them, passed on the changed RTL, and its levels check on
the changed lane's passing report.

The verdicts::

    version3 lane     SIGNOFF PASS acl_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    version3 top      SIGNOFF PASS acl_top: 31 passed; not applicable: lock, rebuilt, faults
    lane_sticky lane  SIGNOFF PASS acl_lane: 30 passed; not applicable: lock, rebuilt, levels, faults
    lane_sticky top   SIGNOFF PASS acl_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable in the work tree, which has no locked
limits folder beside it; the release run's lock check passed on both levels.
