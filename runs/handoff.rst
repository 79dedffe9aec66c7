Hand-off to chip integration
============================

The chip places ``acl_top`` as one hard block, with its four lanes inside.
``make handoff`` builds one folder for each level under ``build/handoff`` from
the final databases of a sign-off build (``HANDOFF_FROM``, by default
``build``), and ``make handoff-check`` reads the folders back in fresh
sessions. The run recorded here took the databases of the release clone at
``bbe4f23`` (``HANDOFF_FROM=/work/release/build``), whose design sources are
those of ``a57b687``, and ran the targets of ``4f84cae`` from a clean tree on
two CPUs.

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
``manifest.tsv``                    SHA-256 and size of each file, the commit, and whether the tree was clean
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

==========================  ========
Step                        Time
==========================  ========
``make handoff``            48 s
flat timing, 10 sessions    39 s
``make handoff-check``      27 s
``make handoff-self-test``  4 s
==========================  ========

Read-back
---------

Every check but the last passed. Both manifests matched their folders, the
20 constraint files ran as plain SDC (no ``source``, variable or budget
helper), the top's GDS has one top cell with ``acl_lane`` placed four times
and all 260 cells of the lane's GDS alike in outline and shapes, and both
chain files hold their chains. Each level's netlist linked to the kit's and
the lanes' views with every instance found, every driver with a load was
annotated, and each mode's file gave every port the slack of the writing
session, the two tables being identical to six digits (1,587 ports of the
top and 222 of the lane, in all ten modes and corners). Every Liberty view and both abstracts
have exactly the netlist's 1,590 and 223 port bits, in the same directions.

The last check places each of the top's slow and fast views alone in a
wrapper, with the mode's port budgets resolved at the reference registers of
flat timing (``flow/signoff/flat_timing.tcl`` now writes them, with each
port's worst slack and the clock pessimism that its worst path removes), and
compares each interface's worst port slack with flat timing's. It fails.
In function (slack in ns, view minus flat in ps):

================  =====  ==========  ====  ==========  ====  ==========  ====  ==========  ====
Interface         Ports  Slow setup  Diff  Slow hold   Diff  Fast setup  Diff  Fast hold   Diff
================  =====  ==========  ====  ==========  ====  ==========  ====  ==========  ====
descriptors in    260    1.329       +15   0.508       -29   3.230       +11   0.157       -21
descriptors out   4      2.022       -35   1.242       +27   3.491       -21   0.401       +19
results in        4      1.136       +19   0.697       -22   2.860       +12   0.256       -15
results out       132    1.332       -28   0.708       +22   2.987       -17   0.186       +15
bus in            528    1.698       +17   0.373       -14   2.870       +13   0.111       -14
bus out           528    1.783       -28   0.783       +21   3.121       -16   0.208       +14
AHB-Lite in       57     1.184       -10   0.664       -2    3.403       -11   0.211       -1
AHB-Lite out      34     2.432       -3    0.981       +3    3.891       -2    0.319       +2
TAP in            3      1.910       +47   0.997       -47   2.895       +28   0.305       -32
TAP out           2      2.645       -56   25.525      +50   3.156       -33   25.178      +29
test in           19     0.492       +571  0.426       -22   2.493       +225  0.147       -15
test out          16     untimed           untimed           untimed           untimed
================  =====  ==========  ====  ==========  ====  ==========  ====  ==========  ====

The TAP mode gave the same figures. The other modes differ only in these
rows, the rest being as in function apart from shift's setup slack at 40 ns:

=======  ===============  ==========  ====  =========  ====  ==========  ====  =========  ====
Mode     Interface        Slow setup  Diff  Slow hold  Diff  Fast setup  Diff  Fast hold  Diff
=======  ===============  ==========  ====  =========  ====  ==========  ====  =========  ====
shift    test in          25.476      +9    0.426      -22   27.519      +7    0.147      -15
shift    test out         5.012       -36   20.805     +28   7.480       -22   20.263     +18
capture  test in          0.201       +9    0.426      -22   2.244       +7    0.147      -15
bist     results in       1.116       +19   0.664      -22   2.853       +12   0.240       -15
=======  ===============  ==========  ====  =========  ====  ==========  ====  =========  ====

So 8 or 9 of the 12 rows miss 20 ps at the slow corner and 4 or 5 at the
fast corner, in every mode. Three causes account for the misses.

The ``clk`` and ``tck`` pins drive long resistive nets to their first
inverters (463 and 506 ohm, 0.128 and 0.210 pF nominal), because those pins
sit at the middle of the south edge and the tree roots in the spine. Flat
timing drives that net as an RC line. A Liberty view can only give the pin
the net's whole capacitance, so the chip's driver, here the budgets'
``sg13g2_buf_4``, is timed slower into the block. ``hclk``'s net has 42 ohm,
and its interface stays within 11 ps. The driver's delay on each clock's
worst output path in function:

=====  =========  ===========  ===========  ===========  ===========
Clock  Side       Slow, flat   Slow, view   Fast, flat   Fast, view
=====  =========  ===========  ===========  ===========  ===========
clk    late       0.1998       0.2177       0.0630       0.0769
clk    early      0.1808       0.1970       0.0570       0.0696
hclk   late       0.1996       0.2008       0.0706       0.0715
tck    late       0.2370       0.2897       0.0606       0.0996
tck    early      0.2145       0.2621       0.0548       0.0902
=====  =========  ===========  ===========  ===========  ===========

An input sees it as a later capture clock, so its setup error is about the
driver's (15 to 19 ps on ``clk``, 47 ps on ``tck`` at the slow corner), and
its hold error up to 29 ps. An output on ``clk`` carries another 10 to 17 ps
from the view's clock-to-output arcs, whose load tables start at the
output's own wire.
A buffer beside the ``clk`` and ``tck`` pins, or a wide net as ``hclk`` has,
would take the first cause away. That is a change to the layout and needs a
new sign-off, so it is left for a decision.

The third cause is one path. In every mode but shift ``scan_in[6]``
reaches the scan input of ``u_ahb.pending_addr[4]``, an ``hclk`` register,
and the crossing's ``set_max_delay -ignore_clock_latency`` bounds it at
7.5 ns without the capture clock's latency (0.492 ns of slack at the slow
corner). A timing view folds that latency into its setup arc and cannot
leave it out, so it gives 1.063 ns. The view is the optimistic one here.
In capture the reset's paths are worse, so the row hides it.

The budgets of the hand-off's constraint files count from the reference
registers of the top's own session, with the lanes as views, as sign-off
times the top. Flat timing picks its ``clk`` register among the lanes'
registers too, so the two origins differ: at the slow corner
``u_update.u3_op[57]`` (2.445 ns late) against ``u_bus_stage1.q[468]``
(2.426 ns), at the fast corner ``u_bus_stage1.q[320]`` (0.930 ns) against
``u_lane0/desc_read[4]`` (0.950 ns). The comparison above uses flat timing's
registers, so that only the views are measured.

Self-test
---------

``make handoff-self-test`` puts one fault into a copy of the hand-off or of
flat timing and runs the step that must catch it. Each failed as it must:

===============  =====================================================  ========================================================
Case             Fault                                                  Result
===============  =====================================================  ========================================================
liberty_pin      ``acl_top_func_slow.lib`` without the pin ``tdo``      acl_top has no pin tdo in its Liberty view
lef_pin          ``acl_top.lef`` without the pin ``tdo``                acl_top has no pin tdo in its abstract view
sdc_source       a ``source`` of the budget helper in the constraints   line 14: invalid command name "source"
missing_file     ``acl_top_tap_fast.sdc`` removed                       acl_top_tap_fast.sdc is missing or empty
flat_slack       flat setup slack of ``hrdata[28]`` lowered by 30 ps    AHB-Lite out in function at slow, +27 ps, FAIL (was -3)
===============  =====================================================  ========================================================

What was not checked
--------------------

The typical views were checked for their pins alone, since flat timing runs
at the slow and fast corners only. The lane's views were not compared with
the lane's own timing. The via cells of both GDS files hold some shapes two
or three times over, where the merge reads a via that both levels name; the
GDS check compares merged shapes, and sign-off's DRC and LVS of the release
run were not read here. No chip-level tool other than our own sessions has
read the hand-off.
