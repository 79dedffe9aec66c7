Capture run and the clock-gate mutant
=====================================

The top's mutants check left mutant 13 alive in every run up to the complete
whole run on ``4931e12``. It holds the test enable (SCE) of one clock gate in
lane 0's scheduler at 0 (``u_lane0.u_sched.g_table[32].u_alloc_gate``), so in
capture that tag's pass count and profile registers load only when the tag is
allocated, where every other register behind a gate loads at every edge. No
run of the bench raised ``test_mode``, so nothing could see it.

Every clock gate sits in the lanes. The interface now says what the ports show
when the RTL is clocked with ``test_mode`` high and ``scan_en`` low (section
Scan and test ports, Capture in the RTL): each tag's pass count follows the
lanes' configuration data at every pass, and every pass runs as pass 0. So
after a CTRL write with a two-pass count no descriptor leaves and full lanes
stop taking descriptors, and a later write of 0 lets them all leave in order
with their one-pass actions. The bench's ``capture`` run (``e5254fb``) does
exactly that on all four lanes with 84 descriptors each.

Runs
----

=============================================  ==========================================
Run                                            Result
=============================================  ==========================================
top bench (build/capture/bench)                bench 16 of 16; capture: 709 checks, 1,950
                                               core cycles, 0.6 s
lane bench (build/capture/lane_bench)          bench 14 of 14
top mutants (build/capture/mutants, 33.6       30 of 30 caught in the main draw, 19 of 20
minutes)                                       in control; mutant 13 fails ``test=capture``
the bench on a copy with mutant 13 alone       lane 0 returns 56 of 84 descriptors, 28
(build/capture/mutant13), seeds 1 and 2        held behind tag 32
=============================================  ==========================================

The sign-off runs were ``signoff run signoff/acl_top.toml --only
lock,design,bench -j 2``, the same with ``--only mutants``, and
``signoff run signoff/acl_lane.toml --only lock,design,bench -j 2``.

Before and after:

=========================  ===========================  ===================
Figure                     Whole run on ``4931e12``     With the capture run
=========================  ===========================  ===================
mutants, main draw         29 of 30 (13 survives)       30 of 30
mutants, control           19 of 20 (108 survives)      19 of 20 (the same
                                                        mutant, now 109)
=========================  ===========================  ===================

Not run in these trials: the capture run at gate level, coverage, and the
lane's own mutants check. Two points of the interface text are not exercised
by the run: a final rule of pass 0 ending a held descriptor, and the rule that
a result is defined only while ``desc{i}_data`` holds one value. The last
survivor is the BIST engine's background load, which stays listed in
``signoff/pending``.
