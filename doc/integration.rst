=============================
gahnite-acl integration notes
=============================

gahnite-acl is delivered as one hard block, ``acl_top``, which contains four
placements of the hard lane ``acl_lane``. The chip team gets both levels'
GDS, LEF abstracts, Liberty views for the slow and fast corners, netlists,
SPEF and constraints for the five timing modes, with the scan chain order,
the TAP instruction codes and the BIST procedure below. The block is IHP
SG13G2, about 2,681 x 2,262 um with the current lane, with a single supply
(VDD and VSS, 1.2 V nominal, timed at 1.08 V and 1.32 V). The final size
follows the lane's outline at RTL freeze, and the LEF abstract gives it.
Everything seen at its ports is specified in the *gahnite-acl interface*.


Clocks and resets
=================

==========  ===============================  ==============  ====================================
Port        Function                         Shift           Notes
==========  ===============================  ==============  ====================================
``clk``     7.5 ns (133.3 MHz)               40 ns           core, lanes, frame bus, BIST
``hclk``    10 ns (100 MHz)                  40 ns           AHB-Lite, asynchronous to ``clk``
``tck``     50 ns (20 MHz)                   50 ns           TAP, asynchronous; must stay below
                                                             half the ``clk`` frequency
==========  ===============================  ==============  ====================================

In shift, ``clk`` and ``hclk`` must come from the same tester cycle, because
the chains pass between them through lockup latches that are timed as
synchronous paths. All three clocks enter on the south edge.

==============  ==================================  ========================================
Reset           Release                             Minimum low time, clocks running
==============  ==================================  ========================================
``rst_n``       any time (synchronized inside)      16 ``clk`` and 6 ``hclk`` cycles
``hresetn``     in step with ``hclk``               6 ``hclk`` and 4 ``clk`` cycles
``trst_n``      with TMS at 1                       2 ``tck`` cycles
==============  ==================================  ========================================

The three resets are independent, and any one may be asserted alone at any
time. After ``rst_n`` the block clears its memories for about 520 cycles
before it accepts descriptors or memory accesses. Software sees the end in
STATUS bit 0 (address 0x0004). With ``test_mode`` = 1 the core reset
bypasses its synchronizer and acts directly.


Port budgets
============

Budgets are the share of the cycle outside the block, counted from the clock
at the block's registers. Every input is modelled as driven by
``sg13g2_buf_4`` and every output as loaded with 20 fF. Minimum delays are 0 ns
in both directions.

===================================  ========  =====  =========  ==========  =============
Interface                            Clock     Edge   Input      Output      In shift
===================================  ========  =====  =========  ==========  =============
descriptors (``desc{i}_*``)          ``clk``   north  3.0 ns     3.0 ns      10 ns
results (``res{i}_*``)               ``clk``   south  3.4 ns     3.4 ns      10 ns
frame bus                            ``clk``   west,  3.75 ns    3.4 ns      10 ns
                                               east
AHB-Lite (``h*``)                    ``hclk``  south  5.0 ns     5.0 ns      10 ns
TAP                                  ``tck``   south  20 ns      20 ns       20 ns
``rst_n``, ``test_mode``,            ``clk``   south  3.75 ns    3.75 ns     10 ns
``scan_en``, ``scan_*``
===================================  ========  =====  =========  ==========  =============

Every output comes from a flop, except ``scan_out``, which is the lockup
latch at the end of its chain gated with ``scan_en``. It is 0 outside shift
and changes after the falling edge of ``clk`` in shift. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``.


Frame bus
=========

``bus_out`` repeats ``bus_in`` exactly two ``clk`` cycles later: a word
sampled at edge *n* is sampled by the packet buffer at edge *n* + 2. The
latency does not change in core reset, during the post-reset clear or in
BIST, because the two stages have no reset and no enable. In scan shift the
stages are part of the chains and ``bus_out`` carries scan data.


Pin sides
=========

=========  ======================================================  ===================
Edge       Ports                                                   Layer
=========  ======================================================  ===================
north      ``desc0_*`` to ``desc3_*`` (264)                        TopMetal1
south      ``res0_*`` to ``res3_*``, AHB-Lite, TAP, ``clk``,        TopMetal1
           ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
           ``scan_out`` (269)
west       ``bus_in[527:0]``, below the spine's memory row         Metal3 and Metal5
east       ``bus_out[527:0]``, below the spine's memory row        Metal3 and Metal5
=========  ======================================================  ===================

The north and south pins are spread over the lanes' width, clear of the
lanes' TopMetal1 straps, so that their wires cross the lanes between them.
The descriptor pins of lanes 0 and 2 sit over the north-west lane and those
of lanes 1 and 3 over the north-east lane. On the south edge the result and
``scan_out`` pins of lanes 0 and 2 sit over the south-west lane, those of
lanes 1 and 3 over the south-east lane, and the clock, reset, AHB-Lite, TAP
and test input pins in the middle 1,000 um of the edge. Exact pin positions
are in the LEF abstract.


Power
=====

The block has one supply, VDD and VSS. The top's grid is on TopMetal2 (east
to west) and TopMetal1, and the chip connects it at six TopMetal2 taps per
rail, three on the north edge and three on the south edge, at one sixth, one
half and five sixths of the die width (about 447, 1,341 and 2,234 um from the
west edge with the current lane). The block's static IR limit is 2% per
rail at 1.25 times its peak workload, counted from these taps, with 0.6% kept
for each lane's own grid and 1.0% for the top's. The drop in the chip's grid
up to the taps is not part of it. The peak power is estimated at about 168 mW
(to be measured from the workload run's activity).


Scan chains
===========

There are 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``, ordered by
placement and of equal length to within two flops. Chain *k* runs through
top segment *k* and then segment *k* mod 4 of lane *k* / 4. A lockup latch
ends every segment and sits at every change of clock tree inside the block,
so ``scan_out`` can feed flops on another clock tree directly. A chip element
that feeds ``scan_in`` from another tree needs its own lockup latch.
The chains hold all flops except the TAP's. Synthesis gives about 1,065
flops per chain, 43 us per load at 25 MHz, and the stitched lengths are to be
measured.

In shift, hold ``test_mode`` = 1 and ``scan_en`` = 1, and clock ``clk`` and
``hclk`` together at 40 ns. For capture, hold ``test_mode`` = 1 and
``scan_en`` = 0, and give ``clk`` and ``hclk`` their functional periods
(at-speed capture). ``test_mode`` = 1 enables every clock gate and bypasses
the core reset synchronizer, and no memory is accessed while ``scan_en`` is
1. The chain order is delivered as a list of flops per chain, from
``scan_in`` to ``scan_out``, with the netlists.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register (Capture-IR
loads 4'b0101). The block has no boundary register, because all its ports
are internal to the chip, so EXTEST and SAMPLE/PRELOAD select the bypass
register. ``tdo`` is 0 when the TAP is not shifting, and ``tdo_en`` is 1
exactly while it shifts, so the chip drives its TDO pad, or the next TAP's
input, with ``tdo_en`` as the enable. The instruction and the BIST start load
on the falling edge of ``tck`` in Update-IR and Update-DR.

=======  ===============  ==============================================
Code     Instruction      Data register
=======  ===============  ==============================================
4'b0000  EXTEST           bypass
4'b0001  IDCODE           32 bits, 0x1AC1_0001, selected after reset
4'b0010  SAMPLE/PRELOAD   bypass
4'b1000  BIST_CTRL        1 bit, Update-DR with 1 starts BIST
4'b1001  BIST_STATUS      32 bits, layout of the AHB register BIST_STATUS
4'b1111  BYPASS           bypass
others                    bypass
=======  ===============  ==============================================

The IDCODE has version 1, part number 0xAC10 and a manufacturer field of 0.
The chip team may need its own manufacturer code there, which is one
constant in the RTL package.


BIST procedure
==============

BIST runs March C- with seven word backgrounds on all 19 SRAMs at once, at
the functional ``clk`` period, and takes at most 18,000 ``clk`` cycles (135 us
at 133.3 MHz).

1. Hold ``test_mode`` = 0 and ``scan_en`` = 0, and run ``clk`` at 7.5 ns.
2. Reset the core (``rst_n`` low for at least 16 ``clk`` and 6 ``hclk``
   cycles), and reset the TAP (``trst_n`` low for 2 ``tck`` cycles, or five
   ``tck`` cycles with TMS at 1).
3. Load the instruction 4'b1000 (BIST_CTRL), shifting 0, 0, 0, 1 from least
   significant bit, and pass Update-IR.
4. Shift a 1 into the data register and pass Update-DR. BIST starts within a
   few ``clk`` cycles.
5. Wait at least 18,000 ``clk`` cycles, for example 2,700 ``tck`` cycles in
   Run-Test/Idle at 20 MHz.
6. Load the instruction 4'b1001 (BIST_STATUS), capture, and shift out 32
   bits, least significant first.
7. Bit 1 (done) must be 1. Bit 2 is fail, bits [12:8] give the lowest-numbered
   failing macro and bits [23:16] its first failing address. A pass reads
   0x0000_0002. For example, 0x003C_1106 means that macro 17 (token levels)
   failed first at address 0x3C.
8. Reset the core before any traffic, because the memories hold test
   patterns.

The same test can be started over AHB-Lite by writing 1 to BIST_CTRL
(0x000C) and polling BIST_STATUS (0x0010). A start while BIST has already
run since the last core reset is ignored.

============  ================================================  ================
Macro         Memory                                            Wrapper instance
============  ================================================  ================
4 L + 0       rule way 0 of lane L (256 x 64)                   ``u_rule0``
4 L + 1       rule way 1 of lane L (256 x 64)                   ``u_rule1``
4 L + 2       descriptor memory of lane L (64 x 64)             ``u_desc``
4 L + 3       state memory of lane L (64 x 64)                  ``u_state``
16            counters (256 x 32, two-port)                     ``u_update.u_counter``
17            token levels (256 x 32, two-port)                 ``u_update.u_token``
18            policer configuration (256 x 32, two-port)        ``u_update.u_polcfg``
============  ================================================  ================

Lane *L* is the instance ``u_lane<L>``. The 64-word macros report addresses
0 to 63.


Not yet delivered
=================

The RTL and the testbench are written. Both levels have been synthesized and
placed in trial runs (the lane trial placement and the top trial placement,
the top with the abstract of an earlier lane), but no routed layout or
sign-off run exists yet. The following are therefore not yet delivered, and
every figure marked "to be measured" in the specification comes from a run
that is still to be made:

* GDS, LEF, Liberty, netlists, SPEF and the per-mode constraints of both
  levels, and the scan chain order.
* The final lane outline, fixed at RTL freeze (the current one, 1,300.32 x
  869.40 um, follows the lane's first synthesis), and the die size that
  follows from it.
* Timing in the five modes at both corners, per level and flat, including the
  slack of ``desc_ready`` of lanes 2 and 3 and the skew between the lane and
  top clock trees.
* Static IR drop of both levels, the hold-buffer share, the chain lengths and
  the measured lane rate.
* BIST and scan shift on the final netlist.
