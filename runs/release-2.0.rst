===========
Release 2.0
===========

Release 2.0 is the 150 MHz grade of the block. Its release run is a clean
clone of commit ``5209be1`` in a folder of its own, built and signed off with
``make -k CPUS=0-7 THREADS=8 signoff SIGNOFF_FLAGS=--record``, then
``make handoff`` and ``make handoff-check`` on its build. The run started
with an empty build folder and ended with exit 0 after 3,760 s. It recorded the top's figures, which commit
``be61e40`` adds to ``runs/signoff.csv``; the lane's figures equal those that
commit ``0f9e565`` had recorded from the candidate ``503aaea``, whose lane is
the same to the byte. ``be61e40`` changes nothing else that the build or the
sign-off reads. A clean clone of ``975a73d``, which holds those figures and
the records of this run, repeated it with ``make -k CPUS=0-7 THREADS=8
signoff``: exit 0 after 3,302 s, lane SIGNOFF PASS with 30 checks and top
SIGNOFF PASS with 31, the record check comparing against the committed
figures and passing at both levels, every own check passing, and both
levels' final DEF equal to this run's byte for byte. ``make handoff`` and
``make handoff-check`` then passed on that build too (43 checks, both
abstracts as 1.0's).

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
flat timing, skew, hold share             PASS at both corners in all five modes
TAP window                                PASS at both corners
four-state reset check                    PASS, 32 outputs
scan shift, lane and flat                 PASS, 4 chains of 876 or 877 flops in the lane,
                                          16 of 1,075 or 1,076 flat
BIST with injected faults                 PASS, 11 cases on the final netlists
strict antenna deck                       PASS, 0 markers (31 rules) on the merged GDS
``make handoff``                          19 files for the lane, 31 for the top
``make handoff-check``                    HANDOFF CHECK PASS, 43 checks
========================================  =================================================

The excerpts ``acl_lane/signoff-release-2.0.txt`` and
``acl_top/signoff-release-2.0.txt`` hold both levels' status lines.

Clock periods as sign-off read them
===================================

The sign-off command writes the constraints that it timed, for each mode and
corner, as ``timing/MODE/CORNER/effective.sdc`` in its output folder. Their
``create_clock`` lines give, at all three corners of each level:

=========  ============  =======================================
Mode       Lane ``clk``  Top ``clk``, ``hclk``, ``tck``
=========  ============  =======================================
func       6.666 ns      6.666, 10.000, 50.000 ns
shift      40.000 ns     40.000, 40.000, 50.000 ns
capture    6.666 ns      6.666, 10.000, 50.000 ns
bist       6.666 ns      6.666, 10.000, 50.000 ns
tap        6.666 ns      6.666, 10.000, 50.000 ns
=========  ============  =======================================

The power check's workload runs ``clk`` at 6.666 ns, and both levels' bench
items say that the runs applied 6.666 ns.

Figures
=======

=========================================  ==================================================
Figure                                     Value
=========================================  ==================================================
lane setup, hold (sign-off)                +0.023 ns, +0.101 ns
top setup, hold (sign-off)                 +0.200 ns, +0.056 ns
flat setup (slow), worst mode              +0.127 ns in func, capture and tap (``res1_ready``
                                           into lane 1's result buffer), +0.141 ns in bist
flat hold (fast)                           +0.089 ns
partition skew                             0.137 ns fast, 0.276 ns slow (limit 0.8)
hold buffers                               lane 2.14%, top 2.87% of cell area
throughput, slowest lane                   18.752 Mpps at four passes per 64-byte frame
BIST cycles                                17,959 (testbench), 17,961 on the final netlists
synthesized cells                          lane 10,135, top 9,523
cell area                                  lane 342,873 um2, top 347,877 um2
power at 150 MHz, typical corner           lane 26.58 mW, block 158.5 mW (1.1 at 133 MHz:
                                           24.27 mW and 144.6 mW)
static IR drop, worse rail                 lane 0.264%, top 0.215%
TAP window, tightest side                  +0.845 ns (slow, ``trst_n`` after the edge)
coverage                                   lane 100% lines and branches; top 99.2% lines
                                           (1,133 of 1,142), 99.4% branches (521 of 524)
mutants                                    lane 26 of 30 and 19 of 20; top 30 of 30 and 19 of 20
hand-off views against flat timing         120 rows, widest 8 ps setup and 11 ps hold; test
                                           inputs 2 ps and 3 ps, AHB inputs 4 ps and 5 ps
abstracts                                  both levels' outline, pins and obstructions as 1.0's
=========================================  ==================================================

The power rises with the clock. The lane's 9.5% is less than the 12.5% of the
clock because its memories' share is nearly flat, and the block's 9.6% is
the same. The layout of this run is the one that the rehearsals of changes
in metal start from: the final DEF of both levels equals, byte for byte, that
of the build in ``base-2.0`` that they take as their base.

What was not run
================

The release bars (``signoff run --release``) were not run. Metal density was not checked, since the block has no fill.
