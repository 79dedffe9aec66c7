Clock tree and hold repair
==========================

The lane has one clock, ``clk``, with 3,484 sinks: 3,472 scan flops, four
lockup latches and the clock and BIST clock pins of the four SRAMs, with 165
clock gates on the way. The kit's fanout limit
of 8 holds on clock nets too, so the leaves take at most 8 registers, and the
skew is bounded at 150 ps so that the registers on port paths stay near the
mean arrival that the port budgets count from. Behind the tree the SDC is read
again with the tree marked as built, so every budget takes a reference pin at
the mean arrival.

Timing and hold are then repaired with the slow and the fast corner loaded.
The SRAM inputs set the hold cells: their hold time at the slow corner is
0.95 ns, and the data comes from flops one cell away. A hold margin of 0.1 ns
is kept, and the shift constraints are read once more for a hold pass over
the scan paths, which found nothing to do.

The first tree, before the later changes of the floorplan:

* 719 clock buffers, latency 1.27 to 1.40 ns at the slow corner, 128 ps of
  skew, at most 104 ps of slew at a register.
* 689 hold cells, 9,379 um2, 2.8% of the 331,021 um2 of standard cells.
* ``scan_en`` and ``test_mode`` each drive a buffer tree, and no signal net
  has a fanout over 8.

=========  ======  ===============  ===============
Mode       Corner  Placement        Clock tree
                   (setup, hold)    (setup, hold)
=========  ======  ===============  ===============
func       slow    +0.617, -0.680   +0.136, +0.139
func       fast    +0.991, -0.283   +0.796, +0.085
shift      slow    +3.198, +0.224   +3.130, +0.266
shift      fast    +3.547, +0.060   +3.516, +0.085
=========  ======  ===============  ===============

Capture, BIST and TAP read as func in every row. Setup fell by about 0.5 ns
because the hold cells at the input ports (``desc_data`` into
``u_ingress.taken_data``) use the lane's own part of the budget::

     6.000    7.460 v input external delay
     0.637    8.133 v hold6015/X (sg13g2_dlygate4sd3_1)
              0.136   slack (MET)

In the committed flow the tree has 685 buffers, 1.04 to 1.24 ns of latency,
and its hold repair adds 541 cells (2.1%). Sign-off reads 0.19 ns of skew,
0.12 ns of port skew at most, and 58 ps of clock slew at the typical corner,
all within its limits.
