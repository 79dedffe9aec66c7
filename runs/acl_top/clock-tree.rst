Clock tree and the lanes' clocks
================================

The core clock has 3,054 sinks at the top: about 3,050 of the top's own scan
flops, lockup latches and memory clock pins, and the four lanes' ``clk`` pins.
The lane's timing view gives the insertion delay of its own tree as a clock
tree path (about 0.90 to 1.10 ns at the slow corner, 0.4 to 0.5 ns at the fast
one, by the slew at the pin), and the tree builder balances each lane's pin
against it. Leaves take at most 8 sinks, the kit's fanout limit, and the skew
is bounded at 0.25 ns. ``hclk`` and ``tck`` get their own small trees.

Behind the tree the constraints of all five modes are read again with the
tree marked as built, so every port budget counts from the mean arrival at the
top's registers. Setup and hold are then repaired in all five modes with the
slow and the fast corner loaded, with a hold margin of 0.1 ns for the memory
inputs.

The first tree left the lanes' registers early. We measure a lane's registers
as its pin's arrival plus the view's insertion delay at that pin's slew; the
top's registers averaged 2.25 ns at the slow corner against 1.91 to 1.97 ns in
the lanes. The budgets count from the top's mean, so the capture mode's reset
into the lanes lost that difference and missed::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk)
       2.350    2.350   clock network delay (propagated)
       3.750    6.100 ^ input external delay
       ...
       7.931   data arrival time
       0.922    8.422   clock network delay (propagated)
      -0.762    7.434   library setup time
      -0.497   slack (VIOLATED)

A tighter bound on skew (0.15 ns) did not move the lanes (0.35 ns apart, -0.445
ns). Instead, after the tree, buffers (``sg13g2_buf_4``) are put on each lane's
``clk`` pin, one at a time, until the lane is within 0.06 ns of the top's
mean. One delay cell (``sg13g2_dlygate4sd1_1``) overshot by 0.35 ns and three
small buffers gave a 0.43 ns slew at the pin, so the flow uses the strong
buffer.

=======================================  =============  =============  ============
Figure                                   First tree     Lanes trimmed  Limit
=======================================  =============  =============  ============
Skew across partitions, slow / fast, ns  0.279 / 0.197  0.061 / 0.102  0.8
Worst setup, capture at slow, ns         -0.510         +0.096         0
Worst hold, fast, ns                     +0.100         +0.101         0
Hold cells, share of cell area           1.36%          1.32%          10%
=======================================  =============  =============  ============

The first column is the run before the trim, on an earlier build of the lane
views; the second is the committed flow. Lanes 0 and 2 took two buffers each
and lanes 1 and 3 one. The tree has 970 buffers for ``clk``, 28 for ``hclk``
and 21 for ``tck``; the top's registers see 1.9 to 2.4 ns of latency at the
slow corner, and the largest slew at a register is 134 ps. Before the repair
behind the tree, shift hold missed by 0.82 ns at the slow corner and 0.50 ns
at the fast one (the chains' hops between clock trees), and capture setup by
0.13 ns; all met after it, with 294 hold cells (4,226 um2).

Behind the trimmed tree every scene meets: worst setup +0.096 ns (capture,
slow), worst hold +0.101 ns (fast). These figures rest on the lane's timing
views, not on flat timing.
