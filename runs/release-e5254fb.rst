Release run of e5254fb
======================

``make -k signoff`` from a clean checkout of ``e5254fb``, with ``build/`` an
empty folder and ``CPUS=0-7 THREADS=8``. It took 8,882 s (2 hours 28
minutes) and exited with 2, because the top's sign-off failed its record check. It rebuilt both levels to GDS, ran
the sign-off command on the lane and then on the top, and then the project's
own checks on the final netlists and the merged GDS. This is the first build
of the top with the TAP's ``tdo_en`` and falling-edge updates, and with the
result queues' ring words numbered from 0.

Sign-off
--------

From ``acl_lane/signoff-release.txt`` and ``acl_top/signoff-release.txt``::

    SIGNOFF PASS acl_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  rtl          6 of 6 items passed, 2562 s            (acl_top)
    PASS  slack        120 of 120 items passed, 1719 s        (acl_top)
    PASS  drc          3 of 3 items passed, 3411 s            (acl_top)
    FAIL  record       15 of 17 items passed, 0 s             (acl_top)
            fail excepted_endpoints: 970, recorded as 986 (within 0.02)
            fail wire_length_um: 4.1143e+06, recorded as 4.282e+06 (within 8.56e+04)
    SIGNOFF FAIL acl_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The record check compares a run's main figures with ``runs/signoff.csv``,
which held the previous top layout's figures. The rebuilt top has 3.9% less
wire and 16 fewer endpoints under exceptions, so the record had to be
renewed. That was done by a run of the checks that give those figures with
``--record`` (build/record/acl_top), whose file is committed. No whole run
has compared against the renewed file yet, so ``acl_top:record`` stays in
``signoff/pending``.

The rtl check now pairs every register of the top (3,260 of 3,260), where
the earlier whole run found 416 of 3,291 differing in the result queues, and
the tool notes that nothing fails under the old pending row, which is gone.

Before and after
----------------

==========================  ===========================  =========================
Figure (acl_top)            whole run of ``4931e12``     release run of ``e5254fb``
==========================  ===========================  =========================
verdict                     OPEN, rtl pending (tool:)    FAIL, record only
setup slack                 +0.094 ns                    +0.149 ns
hold slack                  +0.087 ns                    +0.091 ns
cell area                   335,700 um2                  329,270 um2
wire length                 4,282,000 um                 4,114,300 um
power (workload, typical)   137.9 mW                     136.9 mW
IR drop VDD / VSS           0.165% / 0.178%              0.172% / 0.162%
coverage lines / branches   98.7% / 97.1%                98.9% / 99.2%
mutants, main / control     29 of 30 / 19 of 20          30 of 30 / 19 of 20
rtl registers               416 of 3,291 differ          3,260 of 3,260 proved
die area                    6,286,800 um2                6,286,800 um2 (goal 6,300,000)
==========================  ===========================  =========================

The lane's figures are those of its earlier whole run: setup +0.273 ns, hold
+0.072 ns, 22.79 mW, IR 0.19% and 0.23%, die 1,130,500 um2 against the goal
of 1,140,000, coverage 100% of lines and branches, mutants 26 of 30 and 18
of 20. Its six survivors had not been listed before and now stand in
``signoff/pending``.

Own checks
----------

The same checkout's own checks (``make signoff`` runs them after the two
levels, and they were also run side by side in the same build while the top's
sign-off ran, with the same results)::

    FLAT TIMING PASS        setup +0.201 ns (capture, slow), hold +0.069 ns (fast)
    PARTITION SKEW PASS     0.031 ns (slow), 0.033 ns (fast), limit 0.8 ns
    HOLD SHARE PASS         lane 2.79%, top 1.54%
    XCHECK RESULT PASS 32 outputs at 10631.2 ns
    SCAN signoff_lane PASS, SCAN signoff_flat PASS (16 chains, 1,064 to 1,065 flops)
    BIST signoff PASS: 11 cases, 17,967 cycles
    antenna: 31 rules read, 0 markers; antenna: PASS

The four-state check first failed in an earlier build of this commit's
layout (run1 of ``cca8553``) on its own count alone: it expected 31 outputs
and the probe of ``tdo_en`` made 32, all known after reset. ``26b9f2f`` set
the count.

Not run in this session: a whole run of the top after the record was renewed,
and density (the block has no fill).
