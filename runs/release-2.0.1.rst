=============
Release 2.0.1
=============

Release 2.0.1 repairs release 2.0: the lane's configuration assertion, the
lane's SRAM views and their load limit, the lane's IR feed points, and the
documents. Its release run is a clean clone of commit ``576d5b0`` in a folder
of its own, built and signed off with ``make -k CPUS=0-7 THREADS=8 signoff
SIGNOFF_FLAGS=--record``, then ``make handoff`` and ``make handoff-check`` on
its build. The run started with an empty build folder and ended with
exit 0 after 3,703 s. The commit that records this run adds its figures to
``runs/signoff.csv`` and changes nothing else that the build or the sign-off
reads.

Verdicts
========

========================================  =================================================
Step                                      Result
========================================  =================================================
period check                              PASS, both designs at ``core_clock_ns`` 6.666
lane sign-off                             SIGNOFF PASS, 29 passed (lock included), record
                                          written, not compared
top sign-off                              SIGNOFF PASS, 30 passed (lock and levels
                                          included), record written, not compared
lane feed points                          ``lane-feed-check`` PASS, both configurations hold
                                          the crossings of ``u_lane2`` and ``u_lane3``
flat timing, skew, hold share             PASS at both corners in all five modes
TAP window                                PASS at both corners
four-state reset check                    PASS, 32 outputs
lane configuration test                   PASS, 16 points
scan shift, lane and flat                 PASS, 4 chains of 876 or 877 flops in the lane,
                                          16 of 1,075 or 1,076 flat
BIST with injected faults                 PASS, 11 cases on the final netlists
strict antenna deck                       PASS, 0 markers (31 rules) on the merged GDS
``make handoff``                          19 files for the lane, 31 for the top
``make handoff-check``                    HANDOFF CHECK PASS, 43 checks; both abstracts'
                                          outline, pins and obstructions as 1.0's; 120
                                          view rows within 18 ps (setup) and 13 ps (hold)
========================================  =================================================

``make handoff`` and ``make handoff-check`` took 75 s together. The widest
difference between the top's views and flat timing, 18 ps, is on the four
descriptor ready outputs at the slow corner, against 8 ps in 2.0.

The excerpts ``acl_lane/signoff-release-2.0.1.txt`` and
``acl_top/signoff-release-2.0.1.txt`` hold both levels' status lines. Every
mode's clock, as the sign-off command wrote it into
``timing/MODE/CORNER/effective.sdc`` at all three corners of both levels, is
``clk`` 6.666 ns in ``func``, ``capture``, ``bist`` and ``tap`` and 40 ns in
``shift``; at the top ``hclk`` is 10 ns (40 ns in ``shift``) and ``tck`` 50 ns.

Figures against release 2.0
===========================

==================================  ====================  ====================
Figure                              2.0 (``5209be1``)     2.0.1 (``576d5b0``)
==================================  ====================  ====================
lane setup, slow                    +0.023 ns             +0.069 ns
lane hold                           +0.101 ns             +0.073 ns
lane cell area                      342,873 um2           351,426 um2
lane power, typical                 26.58 mW              26.83 mW
lane IR drop, worse rail            0.264% (old points)   0.293% (VSS)
lane ``A_DOUT`` load limit          300 fF (listed)       64 fF, worst 20.9 fF
top setup, slow                     +0.200 ns             +0.117 ns
top hold                            +0.056 ns             +0.086 ns
top cell area                       347,877 um2           357,660 um2
block power, typical                158.5 mW              160.5 mW
top IR drop, worse rail             0.215%                0.208% (VDD)
flat setup / hold                   +0.127 / +0.089 ns    +0.083 / +0.082 ns
partition skew, slow / fast         0.276 / 0.137 ns      0.212 / 0.119 ns
hold share, lane / top              2.14% / 2.87%         2.38% / 4.08%
TAP window, tightest side           +0.845 ns             +1.125 ns
spares beyond 100 um, lane / top    537 / 752             637 / 1,007
channel between lane columns        40.32 um              40.32 um (open)
==================================  ====================  ====================

The lane's IR figure of 2.0 came from feed points of a superseded 480-um
spine. On 2.0's lane layout the points of the top as built gave 0.2640% on
VSS against 0.2636% at the old points (``lane-feed.rst``), so most of the
change to 0.293% comes with the new lane layout.

Lane layout
===========

Taking the SRAM Liberty from the kit changed the lane's repair at placement:
with the platform's copies, whose read data limit of ``"6.4e-14"`` no load
meets, repair had chased 256 capacitance violations at the ``A_DOUT`` pins.
The first build with the kit's views (a clean clone of ``be93b7e``) failed the
lane's sign-off on three items::

    fail setup/func/slow_1p08V_125C: -0.53448 ns (at least 0),
         u_bist.background_number[1]$_DFFE_PN0P_/Q to u_bist.bist_din[47]$_DFF_P_/D
    fail recovery/func/slow_1p08V_125C: -0.11319 ns (at least 0),
         rst_n to u_bist.background_number[2]$_DFFE_PN0P_/RESET_B
    fail slew/func/typ_1p20V_25C: 179.39 ps (at most 150),
         u_bist.background_number[1]$_DFFE_PN0P_/CLK; 7 of 3510 pins over

Repair behind the clock tree had moved 18 registers by more than 50 um, and
``u_bist.background_number[1]`` by 270 um, from the rule ways' channel to
the channel between the descriptor and state memories. Its leaf buffer then
drove 169 fF across two memories (the clock slew miss), and its path lost
0.3 ns to skew. Fixing every register, latch and clock gate once the tree is
built (``8637c66``) cured the clock check and left setup at -0.171 ns on
``u_bist.bist_din[48]``. That path met with 1.259 ns at global route and
missed by 0.186 ns once extracted: five gates of size 1 drove 77 to 133 fF
with slews of 0.5 to 1.3 ns, and the extracted wires took each of them a
fifth to four fifths longer. Across the lane the extracted capacitance was
8.5% over the global route's estimate on average and 74% over it for the
worst 1% of nets. With the layout's own slew bound of 0.75 ns
(``918f3c9``), repair sizes such drivers early; the lane lost 0.022 ns from
global route (+0.078 ns) to the routed stage (+0.056 ns), and sign-off gave
+0.069 ns, for 2.5% more cell area than 2.0's lane.

Top layout
==========

The top's route over the lanes proved sensitive to the lane views and the
floorplan (``top-channel.rst``), so the lane columns stay at 2.0's places. On
2.0.1's lane the top then routed with no violation, and a sign-off run of
slack, electrical and clocks failed two pins at 2.58 ns against the
library's 2.507 ns slew limit at the slow corner. They are loads of an
inverter of ``scan_en`` that drives 1,100 um of the spine; the ECO's repair
passed over it because every mode holds ``scan_en`` by case analysis, and
it had repaired to the limit on wires that sign-off counts 12% heavier. The
ECO now frees the test ports for its repair and keeps a fifth of each slew
and load limit in hand (``576d5b0``), which added 196 buffers; a tighter slew
bound at every stage of the top (0.75 or 1.5 ns) left the router 491 and 116
violations over the lanes and was not kept.

What was not run
================

The rehearsals of a change in metal were not made again on this layout.
Flat timing counts 5 drivers without parasitics, at its limit of 5. The
record check did not compare (the run wrote the figures), and no repeat of
the run from the commit with the figures was made.
