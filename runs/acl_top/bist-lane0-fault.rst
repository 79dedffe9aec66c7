BIST report with lane 0 failing
===============================

No run of the top's bench planted a memory fault in lane 0, so the report's
lane 0 branch in the BIST controller (``acl_bist_ctrl.sv`` lines 82 to 84)
never ran, and coverage listed it as uncovered. The ``bistfault`` run now has
a case (``cf87687``) that plants faults in five places at once:

============================  =======  =======  ===  =====
Memory                        Macro    Address  Bit  Stuck
============================  =======  =======  ===  =====
lane 0 rule way 1             1        0x12     5    0
lane 0 rule way 1             1        0x9A     5    1
lane 0 state memory           3        0x05     0    1
lane 1 rule way 0             4        0x00     7    1
counters                      16       0x20     3    1
============================  =======  =======  ===  =====

We worked out the expected report from the interface document (BIST_STATUS)
and the specification's March C- table. The lowest-numbered failing macro is
1. With the solid background, M1 reads 0 upwards, so the stuck 1 at 0x9A is
the first failure of that macro in test order. The stuck 0 at 0x12 shows
only in M2, even though its address is lower. The expected word is
0x009A_0106. The macro numbering and the plain word address agree with the
final-netlist BIST case ``lane0_rule0_sa0`` (macro 0, address 255). Every
other macro in the case fails earlier in time than 0x9A, so the report also
shows that the lowest macro number wins, not the first failure.

=============================  ==========================  ==========================
Figure                         Before                      With the lane 0 case
=============================  ==========================  ==========================
lines covered                  1,129 of 1,141 (98.9%)      1,132 of 1,141 (99.2%)
branches covered               518 of 522 (99.2%)          519 of 522 (99.4%)
``bistfault`` simulated time   563 us, 75,065 core cycles  703 us, 93,693 core cycles
``bistfault`` checks           89,655                      112,025
``bistfault`` run, one CPU     3.8 s                       5.1 s
=============================  ==========================  ==========================

Both columns come from ``signoff run signoff/acl_top.toml --only
design,bench,coverage -j 4``, which passed all 16 bench runs and the
coverage check. The run times are of the ``bistfault`` binary alone, run
twice each. Still uncovered are the branches at ``acl_ahb_slave.sv`` line 123
and ``acl_cfg_core.sv`` lines 235 and 238, with the lines under them, and
``acl_tap.sv`` line 70.

The new check was seen to fail on two copies outside the repository, each
built and run with seed 1. In the first, the controller's lane 0 branch is
never taken, and the report reads 0x0000_0406 (lane 1 rule way 0 at 0x00). In
the second, the bench expects macro 0. Both end with BENCH FAIL and two
errors, at BIST_STATUS after BIST and after the second start.

Not run: the case at gate level, the mutants check and the final-netlist
BIST check.
