=============================
gahnite-acl integration notes
=============================

gahnite-acl is delivered as one hard block, ``acl_top``, which contains four
placements of the hard lane ``acl_lane``. The block is IHP SG13G2, 2,681.28 x
2,344.70 um (6.29 mm2), with a single supply (VDD and VSS, 1.2 V nominal,
timed at 1.08 V and 1.32 V). Everything seen at its ports is specified in the
*gahnite-acl interface*. The chip team gets both levels' layout, abstract,
timing views, netlist, parasitics and constraints, with the scan chain order,
the TAP instruction codes and the BIST procedure below.

These notes describe release 2.0, which runs the core clock at 150 MHz
(6.666 ns) with the outline, pins and port budgets of release 1.1. Release
1.1 (tag ``v1.1``) added spare cells, an IDCODE version set in metal and
changes in metal only, and its layout is that of commit ``949fec1``. The
figures measured on a layout are still those of 1.1 and earlier releases, and
each names its run. The sections on power, scan chains, sign-off,
hand-off views and spare cells give the figures of one ``make signoff`` from
a clean checkout of ``949fec1``, which rebuilt both levels to GDS, ran the
sign-off command on each and then the project's own checks on the final
netlists, followed by ``make handoff`` and ``make handoff-check``; the
release run of ``274448d`` gave the same figures. Unless a
section names that run, a measured figure comes from the run of release 1.0,
from a clean checkout of ``a3a9776``.


Clocks and resets
=================

==========  ===============================  ==============  ====================================
Port        Function                         Shift           Notes
==========  ===============================  ==============  ====================================
``clk``     6.666 ns (150 MHz)               40 ns           core, lanes, frame bus, BIST
``hclk``    10 ns (100 MHz)                  40 ns           AHB-Lite, asynchronous to ``clk``
``tck``     50 ns (20 MHz)                   50 ns           TAP, asynchronous, below half the
                                                             ``clk`` frequency
==========  ===============================  ==============  ====================================

Releases 1.0 and 1.1 ran ``clk`` at 7.5 ns (133.3 MHz). In shift, ``clk``
and ``hclk`` must come from the same tester cycle, because the chains pass
between them through lockup latches that are timed as synchronous paths. All
three clocks enter on the south edge.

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
in both directions. The budgets are those of release 1.1 in nanoseconds, so
at 6.666 ns the block's own share of every ``clk`` path is 0.834 ns shorter
than at 7.5 ns.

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
           ``scan_out`` (270)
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

From 1.1 every north and south input but ``clk``, ``hclk`` and ``tck`` runs
straight down its own TopMetal1 track to one buffer and one antenna diode in
the first or second spine row next to its lane, in line with the pin. The
pin's wire is then a few ohms, so the input capacitance in the top's timing
views is the load that the chip's driver sees. Six inputs whose track passes
within the layer's spacing of a supply strap, with no free track near, take
the router's route at four times the width on Metal2 to Metal5. The clock
pins' nets keep that wide rule as in 1.0.


Power
=====

The block has one supply, VDD and VSS. The top's grid is on TopMetal2 (east
to west) and TopMetal1, and each rail is fed at six TopMetal2 taps, three on
the north edge and three on the south edge, at one sixth, one half and five
sixths of the die width. Each tap is a 20 x 20 um TopMetal2 pin on the
outermost strap of its rail, and the taps are the block's VDD and VSS pins.
Their centres are these.

======  ====================================  ==========================================
Rail    From the west edge                    From the south edge
======  ====================================  ==========================================
VDD     446.88, 1,340.64 and 2,234.40 um      32.68 um (south taps), 2,289.68 um (north)
VSS     446.88, 1,340.64 and 2,234.40 um      57.68 um (south taps), 2,314.68 um (north)
======  ====================================  ==========================================

The block's static IR limit is 2% per rail at 1.25 times its peak workload,
counted from these taps, which is 1.6% at the peak workload itself. Of that,
0.6% is kept for each lane's own grid and 1.0% for the top's, because the two
drops add. The drop in the chip's grid up to the taps is not part of it.

The peak workload is every lane at full rate on four-pass 64-byte frames, with
counter and policer updates and the frame bus toggling at 50%. The
testbench's workload run produces it, and sign-off computes the power from
its activity at the typical corner. The activity comes from a simulation
without cell delays, so glitch power is left out.

=========================  ========  ============  ============  ==============
Level                      Power     IR drop, VDD  IR drop, VSS  Limit at peak
=========================  ========  ============  ============  ==============
each lane, own grid        24.27 mW  0.255%        0.265%        0.6%
top, from the six taps     47.5 mW   0.182%        0.181%        1.0%
block                      144.6 mW  0.437%        0.445%        1.6%
=========================  ========  ============  ============  ==============

Figures of the clean run of release 1.1's layout (``949fec1``). The power
column gives each level's own logic. The top's run counts each lane with the
24.27 mW of the lane's own run, so its drop carries the current of the whole
block, 144.6 mW or about 121 mA per rail at 1.2 V. The lane's run is fed at
the 48 points of each rail where the top's TopMetal2 crosses the lane's
straps. The block's drop is the sum of the two levels' drops, which is at
most 0.56% at 1.25 times the peak workload, against the 2% limit. Release
1.0 read 136.9 mW and 0.39% for the block.


Scan chains
===========

There are 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``, ordered by
placement. Chain *k* runs through top segment *k* and then segment *k* mod 4
of lane *k* / 4. The chains hold every flop but the TAP's. A lockup latch
ends every segment and sits at every change of clock tree inside the block,
so ``scan_out`` can feed flops on another clock tree directly. ``scan_in``
is not latched (see What the chip adds).

In the clean run of release 1.1's layout (``949fec1``) the scan check
shifted through all 16 chains on the final netlists, at lane level and flat,
and found each 1,073 or 1,074 flops long (0.09% apart), the spare flops
among them. A load at 25 MHz then takes 1,074 x 40 ns = 43.0 us. Release 1.0
had 1,064 or 1,065 flops a chain.

In shift, hold ``test_mode`` = 1 and ``scan_en`` = 1, and clock ``clk`` and
``hclk`` together at 40 ns. For capture, hold ``test_mode`` = 1 and
``scan_en`` = 0, and give ``clk`` and ``hclk`` their functional periods,
6.666 ns and 10 ns (at-speed capture). ``test_mode`` = 1 enables every clock
gate and bypasses the core reset synchronizer, and no memory is accessed
while ``scan_en`` is 1. Every clock edge in shift leaves the scanned
registers undefined, so ``rst_n`` and ``hresetn`` must both be asserted and
released before functional use.

The core reset needs one rule in the chip's test program. With the
synchronizer bypassed, ``rst_n`` reaches every core register from the pin,
and the block is timed in capture with ``rst_n`` held high:

1. Hold ``rst_n`` high from the last shift cycle of each load through every
   capture cycle at the functional periods.
2. Test the reset's faults in slow capture. A pattern that asserts or
   releases ``rst_n`` captures with ``clk`` and ``hclk`` at the 40 ns cycle
   of shift, where ``rst_n`` keeps its 10 ns budget.

The specification gives the reason (*gahnite-acl specification*, At-speed
capture and the core reset).

The chain order comes with the hand-off views as ``scan_chains.tsv``, which
``make handoff`` traces in the final netlists of both levels
(``build/handoff/acl_top/scan_chains.tsv`` for the 16 chains through the top,
``build/handoff/acl_lane/scan_chains.tsv`` for the lane's four). It has one
line for each element of a chain in shift order, from ``scan_in`` to
``scan_out``: the chain, the position, the kind (port, flop, lockup latch or
lane pin), the instance in the final netlist and the clock.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register (Capture-IR
loads 4'b0101). The block has no boundary register, because all its ports
are internal to the chip, so EXTEST and SAMPLE/PRELOAD select the bypass
register. The instruction and the BIST start load on the falling edge of
``tck`` in Update-IR and Update-DR. Registers shift least significant bit
first.

=======  ===============  ==============================================
Code     Instruction      Data register
=======  ===============  ==============================================
4'b0000  EXTEST           bypass
4'b0001  IDCODE           32 bits, 0x1AC1_5001, selected after reset
4'b0010  SAMPLE/PRELOAD   bypass
4'b1000  BIST_CTRL        1 bit, Update-DR with 1 starts BIST
4'b1001  BIST_STATUS      32 bits, layout of the AHB register BIST_STATUS
4'b1111  BYPASS           bypass
others                    bypass
=======  ===============  ==============================================

The IDCODE of release 2.0 has part number 0xAC15 and a manufacturer field
of 0, and reads version 1 (0x1AC1_5001). Releases 1.0 and 1.1 had part
number 0xAC10 and read versions 1 and 2 (0x1AC1_0001, 0x2AC1_0001). Versions
count per part number, and a new base such as the 150 MHz grade gets a new
part number, so a tester that picks its patterns by IDCODE never takes a 1.1
part for a 2.0 part. The version is set in metal, so a later revision that
changes only metal layers reads a new version of its part. The chip team may need its own manufacturer code, which is one
constant in the RTL package and, unlike the version, changes the base layers.

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. ``tdo_en`` is 1
from the falling edge in Shift-IR or Shift-DR to the falling edge in the
Exit1 state that follows, which is exactly while ``tdo`` carries shifted data.
``tdo`` is 0 whenever ``tdo_en`` is 0, and ``trst_n`` clears both at once.


BIST procedure
==============

BIST runs March C- on all 19 SRAMs at once through their BIST ports, at the
functional ``clk`` period, with seven word backgrounds for each word width.
Done is set at most 18,000 ``clk`` cycles (120 us at 150 MHz) after the
write to BIST_CTRL completes, or after the falling edge of ``tck`` in
Update-DR of the TAP's start. In the run of release 1.0 the testbench's BIST
run took 17,958 cycles. The BIST check on the final netlists took at most
17,967 cycles over its 11 cases, counted up to the read that showed done. Its
cases start BIST from the TAP and from AHB-Lite, with no fault and with
stuck-at faults forced into macros of both kinds, and read the report over
both ports.

Before a start from either side:

1. Hold ``test_mode`` = 0 and ``scan_en`` = 0, and run ``clk`` at 6.666 ns.
2. Reset the core (``rst_n`` low for at least 16 ``clk`` and 6 ``hclk``
   cycles) and release it. A start while the core is in reset starts nothing.
   A start during the post-reset clear is taken and ends the clear.

From the TAP:

1. Reset the TAP (``trst_n`` low for 2 ``tck`` cycles, or five ``tck``
   cycles with TMS at 1).
2. Load the instruction 4'b1000 (BIST_CTRL), shifting 0, 0, 0, 1, and pass
   Update-IR.
3. Shift a 1 into the data register and pass Update-DR. BIST starts a few
   ``clk`` cycles after the falling edge of ``tck`` in Update-DR.
4. Wait at least 18,000 ``clk`` cycles, for example 2,800 ``tck`` cycles
   (140 us) in Run-Test/Idle at 20 MHz.
5. Load the instruction 4'b1001 (BIST_STATUS), shifting 1, 0, 0, 1, then
   capture and shift out 32 bits. If done is still 0, capture again.

From AHB-Lite:

1. Write 1 to BIST_CTRL (0x000C).
2. Read BIST_STATUS (0x0010) until bit 1 (done) is 1. STATUS (0x0004) also
   shows running, done and fail, in bits 2 to 4.

In the report, bit 1 (done) must be 1. Bit 2 is fail, bits [12:8] give the
lowest-numbered failing macro and bits [23:16] its first failing address in
test order. A pass reads 0x0000_0002. For example, 0x003C_1106 means that
macro 17 (token levels) failed first at address 0x3C.

After BIST the core must be reset before any traffic, because the memories
hold test patterns. Until then every memory access over AHB-Lite gets ERROR,
and a second start from either side is ignored.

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


Sign-off
========

Both levels of release 1.1 are signed off, with ``clk`` at 7.5 ns. In the
clean run of its layout (the commit ``949fec1``, which the release repeats)
the lane ended SIGNOFF PASS with 30 checks and the top SIGNOFF PASS with 31,
among them timing in all five modes at three corners, DRC, LVS, equivalence,
IR drop and the record of the main figures, and every own check passed.

=============================  ==========  ==========  =========================
Figure                         Lane        Top         Flat
=============================  ==========  ==========  =========================
setup slack, slow corner       +0.064 ns   +0.118 ns   +0.205 ns (func), +0.012
                                                       ns (capture)
hold slack, fast corner        +0.067 ns   +0.035 ns   +0.065 ns
=============================  ==========  ==========  =========================

Lane and top are the sign-off command's runs of each level, in all five modes
at the slow, typical and fast corners, and the top's run times the lanes by
their Liberty views. Flat is the project's own timing of the top with the
four lanes' netlists and parasitics, in all five modes at the slow and fast
corners; its tightest path is the capture mode's reset into ``u_lane0``. The
same run measured 0.253 ns (slow) and 0.127 ns (fast) of core skew between
lane and top registers, against 0.8 ns, and hold buffers of 3.53% of cell
area in the lane and 2.09% in the top, against 10%. DRC found 0 markers and
LVS passed at both levels, with the kit's SRAMs as black boxes, and the
strict antenna deck found 0 markers on the top's merged GDS. Metal density
was not checked. Release 1.0's figures are kept in its run record. From
release 2.0 the capture mode holds ``rst_n`` high (see Scan chains), so the
reset path that was flat timing's tightest is timed in shift only.


Hand-off views
==============

The views are built from the final layouts of a sign-off build and are not
kept in the repository::

    make signoff
    make handoff
    make handoff-check

``make signoff`` rebuilds both levels from the checkout and runs their
sign-off, ``make handoff`` then writes the views of each level into
``build/handoff/acl_lane`` and ``build/handoff/acl_top``, and ``make
handoff-check`` reads them back.

===================================  ==============================  ===================================
File                                 ``acl_lane``                    ``acl_top``
===================================  ==============================  ===================================
``LEVEL.gds``                        the lane                        the top, with the lane merged in
``LEVEL.lef``                        the abstract                    the abstract, every layer blocked
``LEVEL.v``                          final netlist                   final netlist, lanes as cells
Liberty                              ``acl_lane_CORNER.lib``         ``acl_top_MODE_CORNER.lib``
``LEVEL_CORNER.spef``                slow and fast                   slow and fast
``LEVEL_MODE_CORNER.sdc``            five modes, slow and fast       five modes, slow and fast
``scan_chains.tsv``                  the lane's four chains          the 16 chains through both levels
``manifest.tsv``                     every file's sha256 and size, the commit, and whether the tree was clean
===================================  ===================================================================

The corners are those of the kit's libraries: slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C for the cells and -55 C for the
SRAMs). Each Liberty view is written in a session of its own, with only its
corner loaded, so that a fast view never takes the slow corner's clock to
output. It is written from an SDC without the ports' driving cells, because
the chip's own drivers would otherwise be counted twice. The top's views come
one for each of the five modes (func, shift, capture, bist, tap), because
each mode's case analysis removes arcs that the others keep. A single view
would time the test inputs through the capture mode's reset bypass in
function, and the ``scan_out`` ports that function holds low. Each SDC is
self-contained. It sources no other file, and its port budgets are resolved
to fixed delays at the reference registers that sign-off's session picks at
that corner, hence one file for each mode and corner. The top's netlist
instantiates ``acl_lane`` as a cell, whose own views are those in the lane's
folder.

``make handoff-check`` checks every file against its manifest, runs each SDC
in an interpreter that knows only SDC commands, compares the top's GDS with
the lane's cell by cell, and holds each level's abstract to release 1.0's,
because later releases keep the outline, pins and obstructions of both
levels. That comparison covers the macro's size, origin, class and symmetry,
every pin with its direction, use and port shapes, and every obstruction, and
prints each difference. Release 1.0's abstracts are kept in the repository
reduced to one line for each of those facts, under ``flow/handoff/released``.
The check then loads each level's netlist, SPEF and constraints in a fresh
session with every cell and pin found, and compares the pins of every
Liberty view and abstract with the netlist's ports. Last, it times each of the
top's slow and fast views alone against the port budgets and compares each
interface's worst port slack with flat timing's, within 20 ps. On release
1.1's build every row passes in every mode, the widest 17 ps apart (the test
outputs in shift), the test inputs within 7 ps and the AHB inputs within
3 ps. Every top scan segment starts on a ``clk`` flop, so no test input
meets the bound from ``clk`` to ``hclk``, which no timing view can hold. The
``clk`` and ``tck`` pins reach their first cells only after
about 900 um of wire up the channel between the south lanes, and those two
nets are routed four times as wide as usual, because a Liberty pin hands the
net's whole capacitance to the chip's driver. The figures are in the hand-off
record.


Spare cells and changes in metal
================================

From release 1.1 both levels carry groups of spare cells, and the IDCODE's
version field is set by tie cells, so that a fix after the chip's base layers
are made needs new metal masks alone. The specification gives the group mix
and the placement rule (*gahnite-acl specification*, Spare cells and changes
in metal).

==================  =============  ==============  =================  ==================
Level               Groups         Spare cells     Area               Share of cells
==================  =============  ==============  =================  ==================
``acl_lane``        34 (11 with    611             8,335 um2          2.43%
                    four delays)
``acl_top``         36 (13 with    651             8,880 um2          2.55%
                    four delays)
==================  =============  ==============  =================  ==================

Figures of release 2.0.1's layout (the release run of ``576d5b0``). Release
2.0 had 648 spare cells in the top, 12 groups with four delays, and shares of
2.49% and 2.61%. Release 1.1 had
28 groups in the lane and 34 in the top (1.96% and 2.49%). Each group
holds a scan flop with reset (``sg13g2_sdfrbp_1``), a 2:1 mux, an XOR2, an
AOI21, an OAI21, inverters and buffers in two drives (``inv_1``, ``inv_4``,
``buf_1``, ``buf_4``), a NAND2, a NOR2, two or four
``sg13g2_dlygate4sd3_1``, an ``sg13g2_antennanp`` diode, two tie-low cells
and one or two tie-high cells. The shares are of each level's other
standard cells. Every spare is named ``spare_<group>_<kind>`` and is fixed.
Its logic inputs sit on the group's tie nets (``spare_<group>_low_<n>``,
``spare_<group>_high_<n>``), and its outputs and the diode's pin are open.
The spare flops are sinks of the core clock tree and sit in the scan chains,
so the hand-off's ``scan_chains.tsv`` lists them among the other flops, and
a chip-level pattern must shift through them. Their D input is tied low, so
they capture 0.

**Revision field.** The IDCODE's version bits [31:28] come from a tie-high and
a tie-low cell each (``u_tap.u_version0`` to ``u_tap.u_version3``), placed
beside the IDCODE register. Release 2.0 reads version 1 (0x1AC1_5001). A
revision made in metal alone moves the nets of the bits that change to the
other cell of their pair, so it reads a new version without new base layers.

**Making a change.** A change in metal is a folder of an RTL patch, a
testbench patch and an edit list for each level it touches, applied by
``make metal-change CHANGE=NAME`` to a release build. The edit list only
connects, disconnects and reties pins, the touched nets are routed again,
and the stage fails on an antenna or routing violation or on any cell that
is added, moved or resized. Its checks prove the base layers of the merged
GDS equal to the release's, the changed netlist equal to the changed RTL,
and run both levels' sign-off and the own checks on the change's folders. A
change inside the lane is made at both levels: the lane's edit list, then
the top with the changed lane's views and its own cells and wires
unchanged. The procedure is written out in *Changes in metal only*.

Two changes rehearse it from release 1.1's layout and are not released:
IDCODE version 3 in the top, which moves one bit's net to the other tie
cell, and a sticky ring-full bit in the lane, readable in LANE_STATUS bit 7,
built from a spare flop, mux, inverter and AOI21. Both passed the stage,
the base-layer XOR, the equivalence proof, both levels' sign-off and every
own check (run record *Changes in metal only: the stage on release 1.0 and
the two rehearsals*); their folders in ``tests/cases`` repeat them.


What the chip adds
==================

**Metal fill.** The block has no fill at either level, and sign-off did not
check metal density. The chip's fill must cover the block's area and meet
the kit's density rules there. The SPEF and Liberty views are of the layout
without fill.

**The TDO pad.** The chip drives its TDO pad with ``tdo`` as data and
``tdo_en`` as the output enable, so the pad drives only while the TAP shifts.
Both change on the falling edge of ``tck``, within the TAP's 20 ns budget.
Where the block's TAP is chained to another TAP inside the chip, ``tdo``
feeds that TAP's TDI directly.

**A lockup latch ahead of scan_in.** Each ``scan_in[k]`` reaches the first
flop of chain *k* with no latch between them, and the top's
``scan_chains.tsv`` gives that flop's clock. Where the chip
element that feeds it is on another clock tree, the chip must put a lockup
latch between them, clocked by that element's clock and transparent while
it is low, as the block's own ``sg13g2_dllrq_1`` latches are.

**Six supply taps a rail.** The chip's grid must reach all six VDD and all
six VSS taps (see Power), because the block's grid and its IR figures count
on current from each of them. The drop in the chip's grid up to the taps adds
to the block's.
