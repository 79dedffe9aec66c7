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

What is still not probed
------------------------

Copy (b) passes. Its pulse outlives ``trst_n`` to the next falling edge, so
a reset from 0 to 10 ns after the edge that comes ahead of the first core
edge no longer cancels the start (it started at 0, 1, 5 and 10 ns). The
interface document allows either outcome there, and after 10 ns the correct
design starts BIST too, so no port shows the missing clear. The earlier
sweep caught (b) only with a point that the specification now leaves open.
A bench that knows the core clock's phase could expect no start for a reset
before the first core edge after the update, but the specification would
have to say so, for example that a ``trst_n`` asserted before the first
rising edge of ``clk`` after the falling edge in Update-DR starts nothing.

Points from 11 ns on rely on one core period (7.5 ns) being shorter than
10 ns. The bench runs only at that clock. Whether a window point starts
depends on the phase of ``clk`` at the update, which each seed sets. The
Exit2-to-Update path and a ``trst_n`` in the second half of Update-IR are not
exercised. Gate-level runs, coverage and mutants were not run with this
bench: the netlists in build/ predate ``db1e0ed`` and have no ``tdo_en``.
