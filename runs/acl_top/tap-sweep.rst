TAP pad enable and the trst_n sweep on the falling-edge update
==============================================================

Commit ``db1e0ed`` gave the TAP its ``tdo_en`` output and moved the loads of
the instruction and of the BIST start to the falling edge of ``tck`` inside
Update-IR and Update-DR. The testbench of ``e559971`` still took the rising
edge that leaves Update-DR as the update, and on the new TAP its ``tap`` run
failed where design review case DR-T1 said it would, at the reset 1 ns after
that rising edge, which is now 26 ns after the pulse rose::

    ERROR at 218209.200 ns: STATUS BIST bits without BIST: 1, expected 0
    ERROR at 218219.200 ns: trst_n 1 ns after the update of the TAP's BIST start: BIST started
    acl_tb: 28601 checks, 2 errors, 31333 core cycles

Commit ``5751662`` brings the testbench to the new TAP.

What the bench checks
---------------------

The bench keeps its own model of the TAP controller, driven by ``tms`` and
reset by ``trst_n``, and holds ``tdo_en`` and ``tdo`` to the interface
document's table in every run that touches the TAP:

* 1 ns after every falling edge of ``tck``, ``tdo_en`` must be 1 exactly when
  the model is in Shift-IR or Shift-DR, and 0 in every other state.
* In the time step where ``trst_n`` falls, ``tdo_en`` and ``tdo`` must both be 0.
* ``tdo`` must be 0 whenever ``tdo_en`` is 0.
* Neither may change at any time other than a falling edge of ``tck`` or the
  fall of ``trst_n``. Since the pair is checked after each of those instants,
  it is checked at all times.

The ``tap`` run now also shifts IR and DR through Pause and Exit2, so that
all 16 states are visited, and it fails if one was never checked. On the
committed RTL it checked 8,372 falling edges in all 16 states.

The sweep applies ``trst_n`` for its minimum of two ``tck`` cycles, each time
in a fresh BIST start through the TAP (BIST_CTRL into IR, then a 1 into the
start register). Times are from the falling edge in Update-DR, where the
start pulse rises.

=======================================================  ===================  ==========================================
``trst_n`` asserted                                      Points               Expected
=======================================================  ===================  ==========================================
a quarter cycle into each of the 16 ``tck`` cycles       16 (the last is      no BIST
of the sequence                                          at -12.5 ns)
first half of Update-DR                                  -24 ns, -1 ns        no BIST
from the edge to 10 ns after it                          0, 1, 5, 10 ns       either, but whole
more than 10 ns after it, in Update-DR                   11, 15, 20, 24 ns    BIST starts and goes on
1 ns after the rising edge that leaves Update-DR         26 ns                BIST starts and goes on
a quarter cycle into the next two cycles                 37.5, 87.5 ns        BIST starts and goes on
=======================================================  ===================  ==========================================

"Whole" means that a start that was taken runs as any other (STATUS shows
running after ``trst_n``), and a start that was lost leaves STATUS idle and
answers a memory read with OKAY, so that no half-entered BIST can pass. The
first start that the sweep sees runs to its end, with the checks of every
other BIST (done, pass, the report, the cycle count, ERROR on memory
accesses); later ones are ended by a core reset. Each point checks its own
placement against the bench's model: the reset's cycle must be Update-DR and
its time from the edge must be the one intended, to the picosecond.

That placement check showed that the bench's times had been whole
nanoseconds in Verilator, which sign-off uses: ``longint'($realtime *
1000.0)`` drops the fraction there, so every quarter-cycle point had sat at
12 ns, not 12.5 ns, in the earlier sweep's sign-off runs too. ``now_ps()``
now takes the time through a real variable.

The run on the committed RTL
----------------------------

``signoff run signoff/acl_top.toml --only lock,design,bench -j 2 --out
build/tbtap/bench`` on ``d3de19a`` (this bench, the capture run added since,
and the RTL of ``cca8553``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 764 s
    figures: bench_lane_mpps=16.667 bench_bist_cycles=17958
    SIGNOFF PARTIAL acl_top (not signed off): 3 passed

An earlier run of the same check on ``cca8553`` with this bench, before the
capture run, passed 15 of 15.

In the ``tap`` run the window points went both ways (seed 1): no start at
0 ns, a start at 1, 5 and 10 ns, and the start at 1 ns ran to its end, done
17,948 core cycles after the update. With eight other seeds in the simulator
the 5 ns point went either way as well, and every run passed.

The ``tap`` run grew by a full BIST and 13 points. Times are one run each,
built as sign-off builds the bench, on two CPUs:

=====================================  ==============  ===============  ===============
Bench                                  ``tap`` run     Core cycles      All ten runs
=====================================  ==============  ===============  ===============
``e559971`` on ``db1e0ed`` (fails)     1.91 s          31,333           not measured
``5751662`` on ``cca8553``             3.00 s          55,833           16.9 s
=====================================  ==============  ===============  ===============

Sign-off's own sum of the simulation times was 31.3 s for the eleven runs,
two side by side on a loaded machine (25.6 s for the ten runs of the
``e559971`` bench in its earlier run), under the 40 s that the bench is
allowed.

Faulty copies
-------------

Each copy replaces ``rtl/top/acl_tap.sv`` and runs the ``tap`` test of
``5751662`` in Verilator, built as sign-off builds the bench. The copies and
their builds are in build/tbtap and are never committed. Copy (a) is the
previous commit's TAP with the ``tdo_en`` logic of ``db1e0ed`` added, the
others are the committed TAP with one change each::

    git show db1e0ed^:rtl/top/acl_tap.sv > build/tbtap/faults/a_rising_update.sv
    verilator --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL --cc --main --exe --prefix Vbench \
      --top-module acl_tb -o bench --x-initial unique --x-assign unique --Mdir build/tbtap/NAME/obj \
      -Itb -Imodel FILES tb/acl_fault_pkg.sv model/acl_model_pkg.sv build/tbtap/cells.sv tb/models/*.sv \
      tb/acl_tb.sv
    make -C build/tbtap/NAME/obj -f Vbench.mk -j 2
    build/tbtap/NAME/obj/bench +test=tap +period_ns=7.5

FILES is the RTL list of the top's design file with
build/tbtap/faults/NAME.sv in place of the TAP, and build/tbtap/cells.sv
models the clock-gate cell as a latch.

==================================  =========================================  ==============================================
Copy                                Change                                     First failure
==================================  =========================================  ==============================================
(a) ``a_rising_update``             the TAP of ``db1e0ed^``: instruction and   11 ns after the edge, then 15, 20, 24 and 26
                                    start load on the rising edge that         ns: BIST did not start (5 errors)
                                    leaves Update-IR and Update-DR
(b) ``b_start_keeps_trst``          the start flop has no ``trst_n`` clear     not caught, see below
(c1) ``c1_start_early``             the start loads at the rising edge that    -12.5 ns and -1 ns: BIST started (4 errors)
                                    enters Update-DR, half a cycle early
(c2) ``c2_state_keeps_trst``        the state register has no ``trst_n``       the shift after a ``trst_n`` in the middle
                                    clear                                      of a shift, ahead of the sweep
(d1) ``d1_enable_stuck``            ``tdo_en`` stuck at 1                      the first falling edge checked
(d2) ``d2_enable_late``             ``tdo_en`` also 1 in Exit1-IR and          the first Exit1-DR, after the first IDCODE
                                    Exit1-DR, cleared one edge late            read
(d3) ``d3_enable_keeps_trst``       ``tdo_en`` cleared by the next falling     the first ``trst_n`` in a shift, then the
                                    edge, not by ``trst_n``                    sweep's points in Shift-IR and Shift-DR
                                                                               (6 errors)
==================================  =========================================  ==============================================

The first lines of each failing run::

    (a)  ERROR at 234309.200 ns: trst_n 11.0 ns from the update of the TAP's BIST start: BIST did not start
    (c1) ERROR at 221929.200 ns: STATUS BIST bits without BIST: 1, expected 0
         ERROR at 221939.200 ns: trst_n -12.5 ns from the update of the TAP's BIST start: BIST started
         ERROR at 228939.200 ns: trst_n -1.0 ns from the update of the TAP's BIST start: BIST started
    (c2) ERROR at 41771.849 ns: tdo_en is 0 after the falling edge of tck, expected 1 (state TAP_SHIFT_DR)
    (d1) ERROR at 171.849 ns: tdo_en is 1 after the falling edge of tck, expected 0 (state TAP_RESET)
    (d2) ERROR at 2021.849 ns: tdo_en is 1 after the falling edge of tck, expected 0 (state TAP_EXIT1_DR)
    (d3) ERROR at 41426.208 ns: tdo_en is 1 as trst_n fell, expected 0 (state TAP_RESET)
         ERROR at 204358.350 ns: tdo_en is 1 as trst_n fell, expected 0 (state TAP_RESET)

Only points before the edge can catch (c1), whose pulse is up for a whole
cycle from 25 ns ahead of the edge: every point after the edge expects or
allows a start. (a) fails at the points more than 10 ns after the edge,
because its reset comes before the rising edge where that TAP would raise
the pulse. The team's simulator, run on the same copies, failed them at the
same points, with two differences. For (a) the point at 26 ns passed there,
because a core edge fell in the 1 ns between that TAP's pulse and the reset.
For (c2) the controller's state starts unknown rather than at 0, and the
first reset in a shift happened to leave it where the bench's model was, so
the run failed at a later one.

What the falling-edge sweep left open
-------------------------------------

Copy (b) passed that sweep. Its pulse outlives ``trst_n`` to the next falling
edge, so a reset from 0 to 10 ns after the edge that comes ahead of the first
core edge no longer cancels the start (it started at 0, 1, 5 and 10 ns). The
interface document allowed either outcome there, so no port showed the missing
clear. Points from 11 ns on relied on one core period (7.5 ns) being shorter
than 10 ns.


The window narrowed to the sampling edge
----------------------------------------

The interface document now judges a ``trst_n`` near the update by the core
clock. The sampling edge is the first rising edge of ``clk`` more than
1.25 ns after the falling edge in Update-DR, and an early edge is one within
1.25 ns of the update. A reset more than 1.25 ns before the update, or more
than 1.25 ns before the sampling edge when there is no early edge, must cancel
the start; one more than 1.25 ns after the sampling edge must let BIST run.
Anything else may go either way, but whole. In the RTL the first flop of the
BIST controller's start synchronizer takes the pulse at the first rising edge
of ``clk`` after the update, so the margins only cover the cells.

Commit ``ee1fc57`` brings the sweep to it. The bench foresees the sampling
edge from the last rising edge of ``clk`` and the period before each start,
judges every point by the rule above, and checks afterwards that a rising edge
came at the foreseen time. Six points are new: 1.5 ns before and 1.5 ns after
the sampling edge, with that edge in each third of the core period that
follows the margin (1.25 to 8.75 ns after the update). Zero to two idle
cycles in Run-Test/Idle ahead of the sequence select the third, since each
moves the update by 5 ns against ``clk``. The run fails unless at least one
reset after the update had to cancel the start.

With seed 1 on the committed RTL the new points came out as below (times from
the update, sampling edge in brackets):

===========================  ====================  ====================================
Third of the core period     1.5 ns before         1.5 ns after
===========================  ====================  ====================================
first (edge at 2.90 ns)      1.40 ns, no start     4.40 ns, BIST runs
second (edge at 5.40 ns)     3.90 ns, no start     6.90 ns, BIST runs
third (edge at 7.90 ns,      6.40 ns, either       9.40 ns, BIST runs
early edge at 0.40 ns)       allowed, started
===========================  ====================  ====================================

The older points keep their places and are now judged by the same rule. With
seed 1 the points at -1 and 0 ns had to cancel, 1 ns (an early edge) could go
either way and started, 5 and 10 ns had to start. Seeds 2 to 9 also passed,
with one to three resets after the update that had to cancel the start.

Runs on the narrowed window
---------------------------

``taskset -c 12 signoff run signoff/acl_top.toml --only design,bench -j 1
--out build/bench`` on ``888225c``, and the same on ``a57b687`` before the
change (``build/bench-before``)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 547 s
    figures: bench_lane_mpps=16.667 bench_bist_cycles=17958
    SIGNOFF PARTIAL acl_top (not signed off): 2 passed

The same RTL and bench passed the ``tap`` test in the team's simulator as
well (seed 1, three resets after the update that had to cancel).

==========================================  ==============  ==============  ===============
Bench                                       ``tap`` run     Core cycles     All eleven runs
==========================================  ==============  ==============  ===============
``a57b687``                                 2.53 s          55,833          14.4 s
``ee1fc57``                                 2.66 s          59,220          13.0 s
==========================================  ==============  ==============  ===============

The ``tap`` times are the mean of three runs of each sign-off binary, one after
the other on CPU 12. The last column is the sum of the eleven runs' own
simulation times in each sign-off run. The machine's load moved it more than
the change did, and both stay under the 40 s that the bench is allowed.

Faulty copies on the narrowed window
------------------------------------

Each patch in ``tests/cases/`` was applied with ``git apply`` to a copy of
``ee1fc57`` in ``build/tapdev`` (never committed), built as sign-off builds
the bench and run with ``+test=tap +period_ns=7.5``:

=================================  ============================  ================================
Copy                               ``a57b687`` bench             ``ee1fc57`` bench
=================================  ============================  ================================
``tap_start_keeps_trst`` (b)       passes (started at 0, 1, 5    fails, 6 errors
                                   and 10 ns)
``tap_start_early`` (c1)           fails (as above)              fails, 10 errors
``tap_rising_update`` (a)          fails (as above)              fails, 9 errors
=================================  ============================  ================================

The first lines of each failing run::

    (b)  ERROR at 227069.200 ns: trst_n 0.0 ns from the update of the TAP's BIST start: BIST started
         ERROR at 421719.200 ns: trst_n -1.50 ns from the sampling edge (1.40 ns from the update) of the TAP's BIST start: BIST started
         ERROR at 432569.200 ns: trst_n -1.50 ns from the sampling edge (3.90 ns from the update) of the TAP's BIST start: BIST started
    (c1) ERROR at 221939.200 ns: trst_n -12.5 ns from the update of the TAP's BIST start: BIST started
         ERROR at 228939.200 ns: trst_n -1.0 ns from the update of the TAP's BIST start: BIST started
         ERROR at 428889.200 ns: trst_n -1.50 ns from the sampling edge (1.40 ns from the update) of the TAP's BIST start: BIST started
    (a)  ERROR at 232609.200 ns: trst_n 10.0 ns from the update of the TAP's BIST start: BIST did not start
         ERROR at 390759.200 ns: trst_n 1.50 ns from the sampling edge (4.40 ns from the update) of the TAP's BIST start: BIST did not start

In (b) and (c1) each of these lines follows a ``STATUS BIST bits without
BIST`` line for the same start. The 0 ns failure of (b) falls in one time step
with the falling edge of ``tck`` and depends on the simulator's order; the
two points before the sampling edge do not. In the team's simulator (b) also
failed at both of them, and at 1 ns instead of 0 ns, where its phase had no
early edge. The bench of ``a57b687`` with (b) applied was built and run the
same way and passed, as before.

Margin against the layout
-------------------------

The 1.25 ns margin is a budget for the cells between the pins and the start's
synchronizer, and the crossing constraints bound the path from the start flop
into the synchronizer at one core period, not at the margin. A check of its
own now holds the margin against the final top: ``flow/signoff/tap_window.sh``
(``make signoff`` runs it as ``signoff-tap-window``) times four paths into the
synchronizer's first flop at each corner, as setup and hold checks against a
core edge at the pins. ``trst_n`` the margin before the edge must reach it in
time to cancel, and the margin after it must not. The update the margin before
an edge must be taken by it, and the margin after an edge must not. On the
final top of ``bbe4f23`` (the pre-release build, whose layout the record check
found equal to the release build's)::

    TAP WINDOW PASS slow: trst_n before the edge cancels, slack 1.619 ns with a margin of 1.25 ns
    TAP WINDOW PASS slow: trst_n after the edge lets BIST run, slack 0.774 ns with a margin of 1.25 ns
    TAP WINDOW PASS slow: update before the edge is taken, slack 2.070 ns with a margin of 1.25 ns
    TAP WINDOW PASS slow: update after the edge is not taken, slack 0.316 ns with a margin of 1.25 ns
    TAP WINDOW PASS fast: trst_n before the edge cancels, slack 1.381 ns with a margin of 1.25 ns
    TAP WINDOW PASS fast: trst_n after the edge lets BIST run, slack 1.083 ns with a margin of 1.25 ns
    TAP WINDOW PASS fast: update before the edge is taken, slack 1.528 ns with a margin of 1.25 ns
    TAP WINDOW PASS fast: update after the edge is not taken, slack 0.931 ns with a margin of 1.25 ns

At the slow corner ``clk`` reaches the synchronizer 2.00 ns after its pin,
the update's pulse reaches its input 0.83 ns after the falling edge of ``tck``
and a ``trst_n`` 1.28 ns after its pin, so the tightest side is an update
0.32 ns short of being taken by an edge 1.25 ns before it. ``make
tap-window-self-test`` runs the check with a margin of 0.3 ns, which these
delays exceed, and sees it fail::

    TAP WINDOW FAIL fast: update after the edge is not taken, slack -0.019 ns with a margin of 0.30 ns
    TAP WINDOW FAIL slow: trst_n after the edge lets BIST run, slack -0.176 ns with a margin of 0.30 ns
    TAP WINDOW FAIL slow: update after the edge is not taken, slack -0.634 ns with a margin of 0.30 ns

What is still not probed
------------------------

The bench is zero-delay, so points within the margin, where either outcome is
allowed, show only the RTL's choice. The placement of the new points rests on
the bench's exact clock periods, which the foreseen-edge check guards. The
Exit2-to-Update path and a ``trst_n`` in the second half of Update-IR are not
exercised. Gate-level runs, coverage and mutants were not run with this bench.
