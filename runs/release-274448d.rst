Release run of 274448d (release 1.1)
====================================

``make -k signoff`` from a clean clone of ``274448d``, with ``build/`` an
empty folder and ``CPUS=0-7 THREADS=8``, followed by ``make handoff`` and
``make -k handoff-check``. The run compared its figures with the committed
``runs/signoff.csv`` (no ``--record``), which holds those of ``949fec1``'s
clean run. ``make -k signoff`` took 3,572 s and exited with 0; ``make
handoff`` took 50 s and ``make -k handoff-check`` 29 s, both exit 0. The
commit is tagged ``v1.1``. ``274448d`` holds the RTL, constraints, layout flow
and sign-off configuration of ``949fec1``, and the layout came out the same:
every figure that the record check compares, and every own check's figure
below, equals ``949fec1``'s. A clean clone of ``274448d`` also passed
``.ci/run`` (``landing-check.rst``).

Sign-off
--------

The status lines of both levels are in ``acl_lane/signoff-release-1.1.txt``
and ``acl_top/signoff-release-1.1.txt``::

    PASS  lock         2 of 2 items passed, 0 s                  (acl_lane)
    PASS  slack        105 of 105 items passed, 491 s            (acl_lane)
    PASS  drc          3 of 3 items passed, 974 s                (acl_lane)
    PASS  record       16 of 16 items passed, 0 s                (acl_lane)
    SIGNOFF PASS acl_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s                  (acl_top)
    PASS  slack        120 of 120 items passed, 577 s            (acl_top)
    PASS  clocks       55 of 55 items passed, 828 s              (acl_top)
    PASS  drc          3 of 3 items passed, 1253 s               (acl_top)
    PASS  levels       1 of 1 items passed, 0 s                  (acl_top)
    PASS  record       17 of 17 items passed, 0 s                (acl_top)
    SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, rebuilt, faults

=====================================  ==============  ==============
Figure                                 Lane            Top
=====================================  ==============  ==============
setup slack (slow)                     +0.063819 ns    +0.118221 ns
hold slack (fast)                      +0.067321 ns    +0.035027 ns
power                                  24.272 mW       144.586 mW
IR drop, worse rail                    0.265%          0.182%
cell area, spare cells included        348,276 um2     344,796 um2
die area                               1,130,498 um2   6,286,797 um2
wire length                            1,404,430 um    4,276,140 um
synthesis cells                        10,175          9,459
coverage, lines and branches           100 / 100%      99.2 / 99.4%
mutants caught, all and control        26/30, 19/20    30/30, 19/20
=====================================  ==============  ==============

Own checks
----------

::

    skew slow: across partitions 0.253 ns, at the lane ports 0.419 ns over 1015 registers, limit 0.8 ns: pass
    skew fast: across partitions 0.127 ns, at the lane ports 0.197 ns over 1015 registers, limit 0.8 ns: pass
    hold acl_lane: 1087 cells like hold*, 12323.4 of 348631.6 um2 of standard cells, 3.53% (limit 10%)
    hold acl_top: 563 cells like hold*, 7108.8 of 339604.6 um2 of standard cells, 2.09% (limit 10%)
    FLAT TIMING PASS
    TAP WINDOW PASS slow: update after the edge is not taken, slack 0.104 ns with a margin of 1.25 ns
    XCHECK RESULT PASS 32 outputs at 10631.2 ns
    SCAN balance PASS: longest 875, shortest 875 flops (0.00%)      (lane)
    SCAN balance PASS: longest 1074, shortest 1073 flops (0.09%)    (flat)
    BIST signoff PASS: 11 cases                                     (17,967 cycles at most)
    antenna: 31 rules read, 0 markers

Flat timing's worst path is again the capture mode's reset into ``u_lane0``
(``rst_n`` to ``u_ring.desc_wen``), +0.012 ns at the slow corner; at the fast
corner hold is +0.065 ns. The TAP window lines above are the tightest of the
eight that the check prints.

Hand-off
--------

::

    ABSTRACT PASS acl_lane: outline, 225 pins with 259 port shapes, 5 obstructions as in flow/handoff/released/acl_lane.lef.shape
    ABSTRACT PASS acl_top: outline, 1592 pins with 1602 port shapes, 7 obstructions as in flow/handoff/released/acl_top.lef.shape
    HANDOFF CHECK PASS: 43 checks, the views' comparison in build/handoff-check/comparison.tsv

Both manifests name commit ``274448d`` with a clean tree. All 120 rows of
the views' comparison pass: the widest is 17 ps on setup (the test outputs
in shift at the slow corner) and 10 ps on hold (descriptor inputs in
function, slow); the test inputs lie within 7 ps on setup and 7 ps on hold,
the AHB inputs within 3 ps on setup and 5 ps on hold.

Release bars
------------

After the run, the sign-off command ran again on the same build with
``--release``, each level with an ``--out`` of its own (``acl_lane`` on CPUs
0 to 6 with 7 cores, ``acl_top`` on 7 to 14 with 8, side by side, about 13
and 15 minutes). Both reports mark the runs as releases, with nothing left
open and nothing not run::

    PASS  drc          3 of 3 items passed, 517 s                (acl_lane)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s                (acl_lane)
    SIGNOFF PASS acl_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 567 s                (acl_top)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s                (acl_top)
    SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, rebuilt, faults

The release bars leave the kit's extra DRC rules out above 10,000 cells, so
the whole run above, which ran them on both levels with 0 markers, is the
stricter of the two.
