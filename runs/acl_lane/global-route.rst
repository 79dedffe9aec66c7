Global route overflow beside the SRAM stack
============================================

The first global route of the clock-tree database, with the layer
adjustments from placement (0.65 on Metal2, 0.5 on Metal3, 0.15 above),
left 44 gcell edges over their adjusted capacity by 51 tracks, and 42 after
the repairs. None was over the real track count, but we start detailed
routing only from a clean global route.

The edges sat in two columns beside the SRAM stack (x about 230 to 260 um
and 1,037 to 1,058 um), at the corners of the state SRAM (y 230 to 300 um),
at the west mouth of the descriptor and state channel (y 475 to 482 um) and
along the rule ways' channel. The nets are the SRAM pin nets (``rule1_read``,
``u_cfg.rule_din``, ``u_bist.bist_din``) that turn round the stack from the
spine side, beside the Metal5 straps. A typical entry::

    violation type: Horizontal congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (252.0000, 684.0000) - (259.2000, 691.2000)

Trials, all from the same tree (edges over after the first route, then after
the repairs):

=========================  ==========  ============
Change                     First       After repair
=========================  ==========  ============
0.65, 0.5, 0.15            44          42
0.55, 0.4, 0.15            17          10
0.5, 0.35, 0.1             4           3
0.45, 0.3, 0.1             1           1
10 um side keep-outs,      1           5
0.5, 0.35, 0.1
10 um side keep-outs,      0           2, then 0
0.45, 0.3, 0.05
=========================  ==========  ============

The fix has three parts. Rows now stop 10 um short of the SRAMs' sides (5 um
at their pin and back edges), the adjustments are lower, and every net is
routed again after the incremental route that follows the repairs, which had
left the last edges over. Once every port had a buffer of its own the same
settings left 3 edges over, and Metal2 went from 0.45 to 0.4: the committed
flow routes with 0.4, 0.3 and 0.05 and ends with no edge over. Detailed
routing then took about 6 s with no violation, so the lower adjustments cost
nothing there.

These few edges move with every change of the netlist. If they come back, the
next step is a partial placement blockage at the channel mouths rather than
lower adjustments.
