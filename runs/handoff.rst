Hand-off to chip integration
============================

The chip places ``acl_top`` as one hard block, with its four lanes inside.
``make handoff`` builds one folder for each level under ``build/handoff`` from
the final databases of a sign-off build (``HANDOFF_FROM``, by default
``build``), and ``make handoff-check`` reads the folders back in fresh
sessions. The run recorded here is that of the release: a clean checkout of
``a3a9776``, where ``make signoff`` was followed by ``make handoff`` (45 s)
and ``make handoff-check`` (26 s) on CPUs 8 to 14 with 8 threads. The first
build of the target, on the databases of ``bbe4f23``, is kept below as the
state before the clock pin nets were widened.

What the folders hold
---------------------

==================================  =============================  ==========================================
File                                ``acl_lane``                   ``acl_top``
==================================  =============================  ==========================================
``LEVEL.gds``                       the lane                       the top, with the lane's layout merged in
``LEVEL.lef``                       the lane's abstract            abstract, every layer in use blocked
``LEVEL.v``                         final netlist                  final netlist, lanes as blocks
``LEVEL[_MODE]_CORNER.lib``         slow, typ, fast                each of the five modes at slow, typ, fast
``LEVEL_CORNER.spef``               slow, fast                     slow, fast
``LEVEL_MODE_CORNER.sdc``           five modes at slow and fast    five modes at slow and fast
``scan_chains.tsv``                 the lane's four chains         the sixteen chains through both levels
``manifest.tsv``                    SHA-256 and size of each file  the same, with the commit and whether the tree was clean
==================================  =============================  ==========================================

Every timing view is written in a session with only its corner loaded, from
the mode's own constraints with the port drivers switched off. The lane's
views are those of the lane flow, copied. The top's are written a mode at a
time, because a single view keeps every mode's arcs. We tried that first: a
view written without case analysis, timed in function, gave the test inputs
0.210 ns of setup slack (the reset bypass of capture) against 0.492 ns in
flat timing, and timed the sixteen ``scan_out`` ports, which function holds
low. The constraint files are written on the final netlist after its
parasitics, so each budget keeps the reference register that sign-off's
session picks at that corner. Those registers differ between the corners,
hence one file for each mode and corner. The chain order comes from the scan
trace of ``tests/scan/run.sh``, whose shift simulation passed at both levels
in the same run (16 chains of 1,064 or 1,065 flops, 0.09% apart).

==========================  ===============  ==============
Step                        ``bbe4f23``      ``a3a9776``
==========================  ===============  ==============
``make handoff``            48 s             45 s
flat timing, 10 sessions    39 s             in make signoff
``make handoff-check``      27 s             26 s
``make handoff-self-test``  4 s              7 s
==========================  ===============  ==============

Read-back
---------

Every check but the last passes, on both builds. Both manifests match their
folders, the 20 constraint files run as plain SDC (no ``source``, variable or
budget helper), the top's GDS has one top cell with ``acl_lane`` placed four
times and all 260 cells of the lane's GDS alike in outline and shapes, and
both chain files hold their chains. Each level's netlist links to the kit's
and the lanes' views with every instance found, every driver with a load is
annotated, and each mode's file gives every port the slack of the writing
session, to six digits (1,587 ports of the top and 222 of the lane, in all
ten modes and corners). Every Liberty view and both abstracts have exactly
the netlist's 1,590 and 223 port bits, in the same directions.

The last check places each of the top's slow and fast views alone in a
wrapper, with the mode's port budgets resolved at the reference registers of
flat timing (``flow/signoff/flat_timing.tcl`` writes them, with each port's
worst slack and the clock pessimism that its worst path removes), and
compares each interface's worst port slack with flat timing's. In the release
build every row passes in every mode and corner but one, the test inputs in
function, bist and tap. In function (slack in ns, view minus flat in ps)::

    label      row              ports  reference_setup  view_setup  setup_difference  reference_hold  view_hold  hold_difference  verdict
    func slow  bus in           528    1.728            1.724       -0.004            0.315           0.323      0.008            pass
    func slow  bus out          528    1.568            1.563       -0.005            0.821           0.823      0.002            pass
    func slow  descriptors in   260    1.329            1.327       -0.002            0.505           0.498      -0.007           pass
    func slow  descriptors out  4      1.907            1.895       -0.012            1.255           1.263      0.007            pass
    func slow  ahb in           57     0.782            0.779       -0.003            0.649           0.648      -0.001           pass
    func slow  ahb out          34     2.358            2.355       -0.003            0.842           0.844      0.002            pass
    func slow  results out      132    1.299            1.294       -0.005            0.698           0.7        0.002            pass
    func slow  results in       4      1.085            1.084       -0.001            0.717           0.716      -0.001           pass
    func slow  test in          19     0.382            0.985       0.603             0.334           0.333      -0.001           FAIL
    func slow  test out         16     -                -           -                 -               -          -                pass
    func slow  tap in           3      2.152            2.161       0.009             0.96            0.949      -0.012           pass
    func slow  tap out          2      2.514            2.502       -0.013            25.622          25.633     0.011            pass
    COMPARE FAIL func slow: 1 rows over the limit or untimed, 0 other problems; 12 interface rows, largest difference 0.603 ns against 0.020

The passing rows differ by at most 13 ps in function, bist and tap and by
15 ps in shift and capture, at either corner. Against the first build:

=================  ==================  ==================
Interface, slow    ``bbe4f23``         ``a3a9776``
=================  ==================  ==================
descriptors in     +15 / -29 ps        -2 / -7 ps
descriptors out    -35 / +27 ps        -12 / +7 ps
results out        -28 / +22 ps        -5 / +2 ps
bus out            -28 / +21 ps        -5 / +2 ps
TAP in             +47 / -47 ps        +9 / -12 ps
TAP out            -56 / +50 ps        -13 / +11 ps
test in            +571 / -22 ps       +603 / -1 ps
rows over 20 ps    8 or 9 of 12        1 of 12
=================  ==================  ==================

Each cell gives the setup and hold differences in function. In the first
build the ``clk`` and ``tck`` pins drove long resistive nets to their first
inverters (463 and 506 ohm, 0.128 and 0.210 pF nominal). The pins sit at the
middle of the south edge, the tree roots in the spine, and the only way
between them runs about 900 um up the channel between the south lanes on the
lower metals, where no cell can stand. Flat timing drives that net as an RC
line, but a Liberty view can only give the pin the net's whole capacitance,
so the chip's driver, here the budgets' ``sg13g2_buf_4``, was timed 16 to
18 ps slower on ``clk`` and 44 to 53 ps slower on ``tck`` at the slow corner,
with ``hclk``'s 42-ohm net within 11 ps. Since ``77951f3`` the two nets are
routed four times as wide with twice the spacing on Metal2 to Metal5, and
every row on those clocks came within 13 ps. The top's figures stayed in
their limits (setup +0.093 ns against +0.149 ns, hold +0.082 ns against
+0.091 ns, wire length 0.4% down; ``release-a3a9776.rst``).

The test inputs' row is one path. ``scan_in[6]`` reaches the scan input of
``u_ahb.pending_addr[4]``, an ``hclk`` register, and the crossing's
``set_max_delay -ignore_clock_latency`` bounds it at 7.5 ns without the
capture clock's latency (0.382 ns of slack at the slow corner). A timing view
folds that latency into its setup arc and cannot leave it out, so it gives
0.985 ns and is the optimistic one. In shift and capture the row passes,
because shift's budget and capture's reset paths are worse than this path.
The row is listed in ``signoff/pending`` as ``handoff_view_test_inputs``.

The budgets of the hand-off's constraint files count from the reference
registers of the top's own session, with the lanes as views, as sign-off
times the top. Flat timing picks its ``clk`` register among the lanes'
registers too, so the two origins can differ by some 20 ps. The comparison
uses flat timing's registers, so that only the views are measured.

Self-test
---------

``make handoff-self-test`` puts one fault into a copy of the hand-off or of
flat timing and runs the step that must catch it. On the release build each
failed as it must:

===============  =====================================================  ========================================================
Case             Fault                                                  Result
===============  =====================================================  ========================================================
liberty_pin      ``acl_top_func_slow.lib`` without the pin ``tdo``      acl_top has no pin tdo in its Liberty view
lef_pin          ``acl_top.lef`` without the pin ``tdo``                acl_top has no pin tdo in its abstract view
sdc_source       a ``source`` of the budget helper in the constraints   line 14: invalid command name "source"
missing_file     ``acl_top_tap_fast.sdc`` removed                       acl_top_tap_fast.sdc is missing or empty
flat_slack       flat setup slack of ``hrdata[5]`` lowered by 30 ps     AHB-Lite out in function at slow, +27 ps, FAIL (was -3)
===============  =====================================================  ========================================================

What was not checked
--------------------

The typical views were checked for their pins alone, since flat timing runs
at the slow and fast corners only. The lane's views were not compared with
the lane's own timing. The via cells of both GDS files hold some shapes two
or three times over, where the merge reads a via that both levels name; the
GDS check compares merged shapes, while sign-off's DRC and LVS of the
release run (both passing) read each level's own GDS. No chip-level tool other than our own sessions has
read the hand-off.
