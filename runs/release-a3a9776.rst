Release run of a3a9776 (release 1.0)
====================================

``make signoff`` from a clean checkout of ``a3a9776``, with ``build/`` an
empty folder and ``CPUS=8-14 THREADS=8``, followed by ``make handoff`` and
``make handoff-check``. ``make signoff`` took 3,136 s (52 minutes) and exited
with 0: it rebuilt both levels to GDS, ran the sign-off command on the lane
and then on the top, and then every own check on the final netlists and the
merged GDS. ``make handoff`` took 45 s and passed. ``make handoff-check``
took 26 s and failed on the test inputs' row of the timing views alone
(``handoff.rst``). The commit is tagged ``v1.0``.

A first release candidate, ``e95ff7a``, ran the same way on CPUs 0 to 7 in
3,214 s, with both levels SIGNOFF PASS and every own check passing. Its
hand-off read-back missed 20 ps on most interface rows of the top's views,
because of the resistive ``clk`` and ``tck`` pin nets, and ``77951f3`` widened
those two nets. ``a3a9776`` adds that change and the records of this work.

Sign-off
--------

From ``acl_lane/signoff-release.txt`` and ``acl_top/signoff-release.txt``::

    PASS  mutants      2 of 2 items passed, 754 s            (acl_lane)
            note: survivor 4, 8, 12, 13 (all), 101 (control)
    PASS  record       16 of 16 items passed, 0 s            (acl_lane)
    SIGNOFF PASS acl_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  slack        120 of 120 items passed, 410 s        (acl_top)
    PASS  mutants      2 of 2 items passed, 1000 s           (acl_top)
            note: survivor 109 (control): rtl/top/acl_bist_engine_2p.sv:230: u_bist_engine.pin_read inverted
    PASS  drc          3 of 3 items passed, 1192 s           (acl_top)
    PASS  record       17 of 17 items passed, 0 s            (acl_top)
    SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared both levels' main figures with
``runs/signoff.csv``. The top's wire length came out 0.4% below the recorded
4.1143e6 um, within the 2% the check allows, and its other figures as
recorded, so the file was left as it is. The top's whole runs name its
background-load survivor 109, where the landing check's run of the mutants
check alone names it 108. It is the same mutant (``acl_bist_engine_2p.sv:230``,
``pin_read`` inverted), and the cause of the different number was not looked
into.

Release bars
------------

After the run, the sign-off command ran again on the same build with
``--release``, each level with an ``--out`` of its own (``acl_lane`` on CPUs
0 to 6, ``acl_top`` on 7 to 14). Its reports mark the runs as releases, with
nothing left open::

    SIGNOFF PASS acl_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 387 s                 (acl_top)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, rebuilt, faults

The release bars leave the kit's extra DRC rules out above 10,000 cells, so
the whole run above, which ran them on both levels with 0 markers, is the
stricter of the two.

Own checks
----------

::

    FLAT TIMING PASS        setup +0.100 ns (func, capture, bist, tap at slow), hold +0.069 ns (fast)
    skew slow: across partitions 0.046 ns, at the lane ports 0.154 ns over 1016 registers, limit 0.8 ns: pass
    skew fast: across partitions 0.028 ns, at the lane ports 0.056 ns over 1016 registers, limit 0.8 ns: pass
    hold acl_lane: 797 cells like hold*, 9358.7 of 335410.0 um2 of standard cells, 2.79% (limit 10%)
    hold acl_top: 431 cells like hold*, 5709.9 of 326214.8 um2 of standard cells, 1.75% (limit 10%)
    TAP WINDOW PASS slow: update after the edge is not taken, slack 0.282 ns with a margin of 1.25 ns
    TAP WINDOW PASS: margin 1.25 ns at both corners
    XCHECK RESULT PASS 32 outputs at 10631.2 ns
    SCAN balance PASS: longest 1065, shortest 1064 flops (0.09%)
    SCAN signoff_lane PASS, SCAN signoff_flat PASS
    BIST signoff PASS: 11 cases
    antenna: 31 rules read, 0 markers; antenna: PASS
    signoff: both levels and every own check passed; results in build/signoff

The TAP window check is new in this run. It holds the interface's 1.25 ns
margin around the BIST start against the final top (``acl_top/tap-sweep.rst``),
and its tightest side has 0.282 ns of slack.

Before and after
----------------

==========================  ===========================  =========================
Figure                      release run of ``e5254fb``   release run of ``a3a9776``
==========================  ===========================  =========================
verdict, lane               PASS                         PASS
verdict, top                FAIL, record only            PASS
top setup slack             +0.149 ns                    +0.093 ns
top hold slack              +0.091 ns                    +0.082 ns
flat setup / hold           +0.201 / +0.069 ns           +0.100 / +0.069 ns
skew across partitions      0.031 / 0.033 ns             0.046 / 0.028 ns
hold share, top             1.54%                        1.75%
top cell area               329,270 um2                  331,260 um2
top wire length             4,114,300 um                 4,098,800 um
top power (typical)         136.9 mW                     136.9 mW
top IR drop VDD / VSS       0.172% / 0.162%              0.168% / 0.165%
top coverage lines          98.9% (1,129 of 1,141)       99.2% (1,132 of 1,141)
top coverage branches       99.2% (518 of 522)           99.4% (519 of 522)
lane mutants, control       18 of 20                     19 of 20
top mutants                 30 of 30, 19 of 20           30 of 30, 19 of 20
views within 20 ps          not built                    11 of 12 rows
make signoff                8,882 s (CPUs 0-7)           3,136 s (CPUs 8-14)
==========================  ===========================  =========================

The lane's layout is the same in both runs (its figures and pictures are
unchanged): setup +0.273 ns, hold +0.072 ns, 22.79 mW, IR 0.192% and
0.227%, die 1,130,498 um2 against the goal of 1,140,000, coverage 100% of
lines (490) and branches (194), mutants 26 of 30 and 19 of 20. The top's die
is 6,286,797 um2 against 6,300,000. The two runs' times were measured on
different machines.

Not run: metal density (the block has no fill), a comparison of the typical
views with timing, and any chip-level tool on the hand-off.
