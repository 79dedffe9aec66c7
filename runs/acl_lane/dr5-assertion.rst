In-flight assertion of the lane scheduler
=========================================

Design review DR-5 asks that no tag issue a pass while it has one in flight.
The scheduler keeps that state only as the tag's ready bit, which falls at
the issue and rises again at the update in C6, seven cycles later. Its first
check (``issue_valid |-> ready[issue_tag]``) is therefore only as good as the
ready bit, and a ready bit that fails to fall at the issue passes it. Two
assertions in ``acl_lane_sched`` now take the passes in flight from the issue
history instead:

=======================  ======================================================
Assertion                What it states
=======================  ======================================================
``update_after_issue``   every update names the tag issued seven cycles
                         before, so a pass is in flight from issue to update
``no_issue_in_flight``   an issued tag is none of the tags issued in the three
                         slots before it, whose passes are still in flight
=======================  ======================================================

Both are made of ``$past`` terms, which synthesis drops with the rest of the
assertions. The lane synthesized from commit ``e78ddc5`` (``make lane-synth
CPUS=0-1 THREADS=2``) gives a netlist identical byte for byte to the one
synthesized from the RTL before the change, with 10,179 cells, SRAMs
included.

Passing runs
------------

Both runs were made on commit ``e78ddc5``, pinned to two CPUs. The lane is
tested where it stands in the top, so both configurations run the top's
testbench, with all four lanes.

::

    taskset -c 0,1 signoff run signoff/acl_top.toml --only lock,design,bench -j 2 --out build/sched/pass
    taskset -c 0,1 signoff run signoff/acl_lane.toml --only lock,design,bench -j 2 --out build/sched/lane-pass

============  ==========  ============  ======  ===================================
Config        design      bench         Time    Figures
============  ==========  ============  ======  ===================================
``acl_top``   14 of 14    15 of 15      388 s   lane_mpps 16.667, bist_cycles 17958
``acl_lane``  14 of 14    13 of 13      368 s   lane_mpps 16.667, bist_cycles 17958
============  ==========  ============  ======  ===================================

Both end in SIGNOFF PARTIAL, as ``--only`` leaves the other checks out, and
``lock`` had nothing to compare in this checkout.

The faulty copy
---------------

The patch ``tests/cases/sched_no_inflight_mask.patch`` removes the clear of
the ready bit at the issue, so the pick no longer masks a tag with a pass in
flight. It was applied to a copy of the tree in ``build/``, which was never
committed::

    git archive e78ddc5 | tar -x -C build/sched/mutant/tree
    cd build/sched/mutant/tree
    git apply "$OLDPWD/tests/cases/sched_no_inflight_mask.patch"
    taskset -c 0,1 signoff run signoff/acl_top.toml --only lock,design,bench -j 2 --out build/fail

The bench fails, and every failing run stops at the new assertion::

    FAIL  bench        7 of 15 items passed, 365 s
            fail run/test=workload: %Error: acl_lane_sched.sv:226: Assertion failed in acl_tb.dut.u_lane0.u_sched.no_issue_in_flight: 'assert' failed.; see build/fail/bench/run.test=workload.log
            fail run/test=mixed: %Error: acl_lane_sched.sv:226: Assertion failed in acl_tb.dut.u_lane0.u_sched.no_issue_in_flight: 'assert' failed.; see build/fail/bench/run.test=mixed.log
            ...
    SIGNOFF FAIL acl_top (not signed off): 1 passed; failed: bench; ...

The same line ends the backpressure, config, resets, bist, tap and sweep
runs. The bus and bistfault runs pass, because they send no descriptor.

To see which checks catch the fault, we ran the copy's workload binary again
with ``+verilator+error+limit+1000``, so that it goes on past the first
failure (the command line of ``run.test=workload.log.cmd`` with that
argument added). It stopped at the thousandth error:

=======================================  =============  ================
Check                                    First failure  Failures, lane 0
=======================================  =============  ================
``no_issue_in_flight``                   23,209 ns      84
pass pipeline, tags of C0 to C7          23,209 ns      84
``update_valid |-> !ready[update_tag]``  23,246 ns      72
``issue_valid |-> ready[issue_tag]``     23,434 ns      5
``alloc_valid |-> !ready && !done``      24,439 ns      5
``update_after_issue``                   none           0
=======================================  =============  ================

The new check fires at the first repeated issue, in the same cycle as the
pass pipeline's own check on its stage tags. The scheduler's old issue check
fires 30 cycles later and only a few times, once an update has cleared a
ready bit that the issue left set. ``update_after_issue`` holds, as it should,
since the fault changes which tags issue and not the pipeline's length.

Not run: coverage, mutants and gate-level simulation on the change (the
mutants leave assertions out), the lane's configuration on the faulty copy
(its bench is the same), and the fault as the review first described it,
with the pick registered at the issue edge.
