=========================
gahnite-acl design review
=========================

The architecture was reviewed before design work by reviewers who had only
the requirements and the architecture. They worked concrete cases through it
(area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards) and reported
only faults that they could show with a failing case. DR-1 to DR-11 come from that round.
DR-12 to DR-16 come from a second pass over the BIST, the frame bus and the
configuration bridge, and DR-17 and DR-18 from deriving the specification's
sizes, crossings and clock crossings. DR-19 is a change of the architecture
that the top trial placement forced, and its row is held to the same
standard. Every fix below is in the *gahnite-acl specification*
and the *gahnite-acl interface*, and the last column names the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 30 24

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - TopMetal2 runs east to west, so current from the north and south taps
       reaches the spine and the lanes only on TopMetal1. The top owns about
       32 um of it per rail (channel and margins), 0.57 ohm over a lane's
       height, which drops about 27 mV (2.5%) at peak against the top's 1.0%.
     - The lanes' TopMetal1 straps run the full lane height, at least 60 um
       per rail per lane, and are the vertical supply path (0.12 ohm, top drop
       about 0.75% in all, for the current lane and a 480-um spine). The
       lane's IR run is fed only at the TopMetal2 crossings. The top's IR run
       takes the lanes' supply pins, which are their TopMetal1 straps, as
       wires, and counts each lane at its own run's 22.79 mW: its current
       file has current on TopMetal1 inside every lane's outline, so the
       top's analysis carries the lanes' current through their straps, and
       the top needs no straps of its own over the lanes.
     - Hand estimate in the specification (Static IR drop). IR run of each
       level, with six taps per rail at the top: lane 0.19% (VDD) and 0.23%
       (VSS), top 0.18% (2.13 mV) with the lanes' current.
   * - DR-2
     - high
     - ``hresetn`` released through a two-flop synchronizer: the master's
       first NONSEQ after reset is sampled while the slave is still in reset
       and is dropped with OKAY. ``trst_n`` alike: the IDCODE sequence right
       after ``trst_n`` lands in the wrong TAP state.
     - ``hresetn`` and ``trst_n`` are used directly and timed as inputs of
       their own clocks. Only ``rst_n`` has a synchronizer.
     - Testbench: an AHB write and read in the first ``hclk`` cycle after
       ``hresetn``, and an IDCODE read straight after ``trst_n``.
   * - DR-3
     - high
     - Toggle handshake with one side reset: ``rst_n`` alone after an odd
       number of transfers replays the last write, ``rst_n`` during an open
       transfer completes it with OKAY and loses it, and ``hresetn`` alone
       starts an access that no master issued.
     - Four-phase handshake. The core acts only on a request seen rising
       after its own reset, the fabric side starts only while the
       acknowledge is low, and a synchronized core-in-reset flag ends an open
       transfer with ERROR. The minimum reset lengths cover the other side's
       synchronizer.
     - Testbench: each reset alone during an open AHB transfer and after an
       odd number of transfers, at its minimum length, in each cycle of the
       transfer.
   * - DR-4
     - medium
     - ``act_ready`` is a registered lane input, so a lane granted at edge
       *e* still drives the same action at *e* + 1 and is granted again. The
       counter gets twice the length, the policer is charged twice, and the
       result leaves twice.
     - The act port runs on credits, two per lane, returned on
       ``act_credit``, with a two-entry input buffer per lane in the top.
     - Testbench: back-to-back actions from every lane at full rate and
       under result back-pressure, with counters, policers and result counts
       against the model.
   * - DR-5
     - medium
     - The two-cycle pick samples ready bits at the edge where the previous
       pick issues, so the tag just issued is picked again, and its second
       pass reads the state before the first pass writes it.
     - The pick masks the tag in issue.
     - Testbench: a single descriptor of eight passes. In the scheduler RTL,
       ``no_issue_in_flight`` (an issued tag is none of those issued in the
       three slots before, whose passes are in flight) and
       ``update_after_issue`` (the update comes seven cycles after the
       issue), checked in every testbench run. They pass in the top's bench
       (15 of 15) and the lane's (13 of 13) on ``e78ddc5``, and on a copy
       whose ready bit is not cleared at issue 8 of the 10 runs fail at
       ``no_issue_in_flight`` (lane run record *In-flight assertion of the
       lane scheduler*).
   * - DR-6
     - medium
     - A profile's pass count rewritten during traffic leaves a tag with no
       passes left that never ran its last pass. It never retires, the ring
       fills, and ``desc_ready`` stays low until reset.
     - Each tag's pass count is taken at allocation and kept in the
       scheduler (64 x 6 bits with the pass index).
     - Testbench: profile rewrites during sustained traffic.
   * - DR-7
     - medium
     - The post-reset clear (512 cycles) is not ordered against
       configuration: a rule or policer write accepted with OKAY in the first
       cycles after reset is overwritten with zero when the clear reaches it.
     - Until the clear ends, memory and lane accesses get ERROR and refills
       stay off. ID and STATUS answer, and STATUS has an initialized bit.
     - Testbench: configuration accesses in the first cycle after ``rst_n``
       ends and through the clear. Lane configuration test: requests from
       both edge parities through a lane's clear, with its assertions on.
   * - DR-8
     - medium
     - The state memory is never cleared, so a new tag's first pass merges
       the previous occupant's state or a BIST pattern into its action.
     - Pass 0 ignores the state read and starts from an empty state.
     - Testbench: traffic after BIST and a core reset, against the model.
       No gate-level run from random start states has been made.
   * - DR-9
     - medium
     - BIST entry and exit break the macros' rule of no access in the cycle
       before and after ``BIST_EN`` changes, because refills, configuration
       and the post-reset clear keep issuing.
     - A fixed entry and exit sequence stops every requester, waits until no
       pass and no update is in flight, and holds every MEN and BIST_MEN low
       for a cycle around the switch.
     - Assertions in the lane and update pipeline RTL that no macro is
       accessed in the cycle before or after its BIST_EN changes, checked in
       every testbench run. Testbench: BIST started during traffic and during
       the clear.
   * - DR-10
     - medium
     - BIST started while one result port is held not ready: that lane's
       ring can never drain, so BIST never starts and never reports.
     - BIST waits only until no pass and no update is in flight (at most 13
       cycles). Queued results are dropped, and the core reset that must
       follow BIST clears the rest.
     - Testbench: BIST with ``res2_ready`` held low.
   * - DR-11
     - medium
     - The lane was to be timed in four modes, but the requirements ask for
       all five modes at every level.
     - The lane also has a ``tap`` mode, with the functional constraints,
       because it keeps running on ``clk`` while the TAP shifts.
     - Sign-off of ``acl_lane`` in five modes.
   * - DR-12
     - medium
     - The two-port BIST reads by port A in March elements 1, 3 and 5 and by
       port B in 2 and 4, so port A only ever reads and writes the
       background and port B its complement. Bit 31 is 0 in all six standard
       32-bit backgrounds, so port A never reads a 1 in bit 31, and a
       stuck-at-0 on its bit 31 passes.
     - A seventh background, 0xFFFF_FFFF, gives every bit both values on
       both ports, at 7 x 10 x 256 = 17,920 cycles. The lanes' single-port
       macros need no extra background, because their one port reads both
       the background and its complement.
     - Testbench ``bistfault`` run, with the SRAM models' fault hook:
       port A bit 31 of the counter memory stuck at 0 and of the token
       memory stuck at 1 are reported with their macro and address. The
       BIST check (``tests/bist``) forces the same faults on the netlists,
       and a copy of the RTL without the seventh background lets the port A
       bit 31 fault pass, which the check reports as a miss.
   * - DR-13
     - high
     - During and after BIST the lanes keep retiring descriptors and the top
       keeps granting them, so the descriptor memory's test patterns leave as
       results, and ingress writes corrupt the test.
     - BIST entry also stops ingress writes, retire reads and lane grants,
       and empties the result FIFOs. Traffic stays stopped until the next
       core reset, and no result leaves from BIST start on.
     - Testbench: BIST started during sustained traffic, with no result from
       BIST start until the core reset, and traffic after the reset against
       the model.
   * - DR-14
     - medium
     - The frame bus stages were to be clock-gated by a valid bit, but the
       bus has no known valid bit, so a gated stage would drop or repeat
       frame data.
     - Both stages are clocked every cycle, with no gate and no reset. Their
       clock power (about 3.5 mW) is in the IR estimate.
     - Testbench: ``bus_out`` equals ``bus_in`` of two cycles earlier, with
       new random data every cycle, through a core reset. IR run of the top
       with the bus at 50% toggle.
   * - DR-15
     - high
     - A reset of one domain clears an AHB holding register (address, write
       data or read data) that the other domain is still reading, so the
       core writes a wrong word or the master reads a wrong one.
     - The holding registers have no reset and load only when a request or
       a response starts.
     - Testbench: each reset alone in each cycle of a transfer between
       clocks, checking the address, write data and read data of every
       completed transfer.
   * - DR-16
     - medium
     - An AHB access to a memory or a lane during BIST waits for the BIST to
       end, which blocks the bus for 18,000 cycles, and then returns a test
       pattern.
     - From BIST start until the next core reset, memory and lane accesses
       get ERROR with no effect, also one already waiting in the bridge. ID,
       STATUS, CTRL and the BIST registers answer.
     - Testbench: memory and lane accesses during BIST and after it until
       the core reset, and STATUS and BIST_STATUS polled during BIST.
   * - DR-17
     - medium
     - With lane ports at the inner ends of the spine edges, the north lanes'
       314 port nets and the 132 descriptor nets of lanes 2 and 3 must cross
       the spine's macro row, which blocks Metal1 to Metal4. Only TopMetal1
       crosses it, with about 500 free tracks for 446 nets.
     - The fix first chosen, every lane's ports on the outer 250 um of its
       spine edge, was not built. The lane's ports are spread along its whole
       spine edge in groups (configuration at the west end of the lane's own
       frame, then descriptors, ``clk`` and ``rst_n`` at the centre, actions,
       BIST, and test at the east end). The macro row keeps a 63-um strip
       between itself and the north lanes, which carries their nets to the
       two 256-um gaps of the row, and the taller spine of DR-19 gives these
       nets their horizontal tracks.
     - The floorplan check of the lane's pin sides in CI. The top trial
       placement and its global route (DR-19).
   * - DR-18
     - high
     - A TAP BIST start sent as a toggling level: a core reset after an odd
       number of TAP starts resets the synchronized copy, and a TAP reset
       alone clears the level, so the core sees a change and starts BIST in
       mid-traffic.
     - The TAP sends a one-``tck`` start pulse. The core holds its
       synchronized copy as "seen" while in reset, so a pulse that overlaps
       the end of a core reset starts nothing, and a TAP reset makes no
       pulse. ``tck`` stays below half the core frequency.
     - Testbench: a TAP start made while the core is in reset starts no
       BIST, and BIST_STATUS reads 0 after the core reset that follows a BIST
       started from the TAP. The ``trst_n`` sweep of the tap run puts a
       reset in each ``tck`` cycle of the start sequence and on both sides
       of the core's sampling edge (the TAP sweep's run record). A start
       exactly at the end of a core reset is not covered.
   * - DR-19
     - high
     - The 350-um spine does not route. It was sized for the frame bus
       alone, but the update pipeline and the lanes' port nets share its
       horizontal tracks. A trial route of the placed top left 44,350 tracks
       over capacity at 350 um (115% at the worst), 13,773 at 400 um, 10,088
       at 420 um and about 1,750 at 450 um.
     - The spine is 560 um high (563.22 um on whole rows), which gives 2,297
       horizontal tracks over a memory column against 1,283, and the whole
       frame bus is pinned below the macro row. The trial route passed from
       450 um on (177 to 444 tracks over at 480 um, 291 at 500 um), but at
       480 um the router left 40 to 500 violations on the routed top, most of
       them on Metal5 over the macro row, where over a quarter of the bus was
       pinned. The die grows to 2,681.28 x 2,344.70 um with the current lane.
     - The top trial placement and its global route; the routed top's
       global route (740 horizontal tracks over at 560 um).

Notes from the same rounds that are not faults: the tightest boundary path is
``desc_ready`` of lanes 2 and 3 to the north edge (about 6.9 of 7.5 ns with
the 350-um spine, 130 um of wire shorter than now). The
macro inputs need about 0.4 ns of hold at the fast corner, so the bit-mask
pins are tied high, which keeps hold buffers near 4% of the lane's cells and
6% of the top's. The die is 2 x 1,300.32 + 40 + 2 x 20 um wide only with
20-um margins, which the floorplan has.

Cases checked and found sound: the edge parity of every single-port macro and
the same-tag spacing of 10 cycles; 16.7 Mpps at four passes and 22.2 Mpps at
one to three; forwarding distances 1 to 3 in the update pipeline and its load
of 0.56 operations per cycle; the refill period of 30.7 us; the BIST cycle
counts (17,920 in the lanes and the top, against 25,000); scan chain balance
and the lockup latch polarity; lane and spine areas against the outline; pin
counts on every edge and track counts on TopMetal1 (the spine's horizontal
tracks were not sound, see DR-19); the macro read paths against
7.5 ns; the port budgets; and the IR limit conversion (2% at 1.25 times the
peak is 1.6% at the peak).


Later review of the TAP
=======================

After RTL freeze the as-built TAP was found to give the chip no enable for its
TDO pad, and to load the instruction and the BIST start on the rising edge
that leaves Update-IR or Update-DR, where IEEE 1149.1 loads parallel outputs
on the falling edge inside those states. The change adds ``tdo_en`` and moves
both loads to the falling edge. It was reviewed against the requirements and
the plan in the same way, and one fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 30 24

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-T1
     - medium
     - With the start pulse raised at the falling edge in Update-DR, the core
       samples it within one core period, so a ``trst_n`` in the second half
       of Update-DR (for example 1 ns after the edge that leaves it) no longer
       cancels the start. The specification said that a TAP reset starts
       nothing, and the testbench's sweep expected no BIST for a reset 1 ns
       after the old update edge, so the bench would fail a correct design.
     - The specification and the interface state that the pulse rises at the
       falling edge in Update-DR, and give the ``trst_n`` positions around it:
       before the edge nothing starts, more than 10 ns after it BIST starts,
       and in between either outcome is allowed. The sweep's update reference
       moves to the falling edge. The window is now narrowed to the first
       rising edge of ``clk`` more than 1.25 ns after the update, with
       1.25 ns on each side (*gahnite-acl interface*, Test access port).
     - Testbench ``tap``: the ``trst_n`` sweep with points through the second
       half of Update-DR and on either side of the sampling edge, and
       ``tdo_en`` checked in every TAP state that the runs pass through.

Checked and found sound in the same review: ``tdo_en`` and ``tdo`` agree at
every state change; no instruction decode acts during Update-IR; the 50 ns
pulse is sampled at least six times and taken once; a core reset of minimum
length outlasts the pulse; the TAP reset by TMS clears the pulse and
``tdo_en``; the output and half-cycle budgets on ``tck`` (3.5 ns to the pins
after the 20 ns budget and the uncertainty, 23.5 ns inside); and the new flops
stay out of the scan chains.


Later review of spare cells, the revision field and changes in metal
====================================================================

For release 1.1 the block gets spare cells, an IDCODE version field that
metal alone can set, and a scripted stage for changes in metal only,
rehearsed on two changes. The plan of that work was reviewed against the
requirements, the architecture and the released implementation in the same
way, and seven faults were found, four of them serious.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 30 24

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-E1
     - high
     - A lane change rehearsed at lane level alone never reaches what the
       chip receives: the top's sign-off still takes the released lane's GDS
       and RTL, or, if the lane's build is overwritten, its levels check sees
       a lane run on other RTL. The lane's function is tested only through
       the top's testbench.
     - A lane change is made at both levels: the lane's edit list, then the
       top with the changed lane's views and its own cells and wires
       unchanged. Both levels are signed off on the change's own
       configurations and output folders, with the base-layer XOR on the
       merged top GDS and flat timing, flat scan and BIST on it.
     - Lane rehearsal ``lane_sticky`` on the release layout of ``949fec1``:
       lane and top SIGNOFF PASS, each on the change's own configuration and
       folder, the base-layer XOR passed at both levels, and flat timing,
       flat scan and BIST passed on the merged top (*Changes in metal only: the stage on release 1.0 and the two rehearsals*, section Both rehearsals on the base of 949fec1).
   * - DR-E2
     - high
     - A spare flop with its clock tied off cannot be used in metal: joining
       it to the nearest leaf of the clock tree makes a ninth sink where the
       kit holds clock nets to a fanout of 8. A spare flop placed after
       stitching is in no chain, so using it leaves a functional register
       unscanned.
     - Spare flops are ordinary sinks of the clock tree and are stitched into
       the chains with D and reset tied, counted in the balance. The chain
       trace runs on both levels' final databases.
     - The final stages' chain and spare checks; the flat scan shift of
       ``make signoff`` on ``949fec1`` (16 chains of 1,073 or 1,074 flops,
       spare flops included); the lane rehearsal uses ``spare_15_flop``,
       which stays a sink of its leaf and on its chain, and its scan check
       passed flat on the change.
   * - DR-E3
     - high
     - The test inputs' row cannot be closed by leaving the test inputs
       untimed outside shift: the port budget holds every test input to
       3.75 ns in function, capture, bist and tap. The kit's scan flops time
       SCD whatever SCE is, so case analysis does not remove the path. After
       stitching again, another flop may lead a segment.
     - Every top segment starts on a ``clk`` flop, so no test input falls
       under the bound from ``clk`` to ``hclk``. The top's chain check finds
       each segment's first flop by query and fails on one of another clock,
       for all 16 inputs.
     - Hand-off read-back, the test inputs' row in every mode: within 3 ps
       on candidate ``39dc942``. On ``17997c8``, with the pins back at 1.0's
       places, the row misses by 0.087 ns for another cause, the resistance
       of edge input nets routed round by the channel. With each edge input
       straight down its own TopMetal1 track, the read-back of ``e19a773``'s
       build passed, the test inputs within 8 ps, and that of ``949fec1``'s
       within 7 ps (*Release candidates of 1.1*).
   * - DR-E4
     - high
     - With no delay cell among the spares, hold cannot be repaired in metal:
       an SRAM input needs about 0.3 ns more delay at the fast corner, one or
       two ``sg13g2_dlygate4sd3_1``, but four to eight ``sg13g2_buf_1`` in
       series across several groups.
     - Every group holds two ``sg13g2_dlygate4sd3_1``, and four near the SRAM
       pin channels and the top's lane boundary. The specification states
       how much hold one group repairs (about 0.5 ns with two, 1.1 ns with
       four, at the fast corner).
     - Rehearsal records on ``949fec1``: hold at the fast corner after each
       change is the base's at both levels (lane +0.067 ns, top +0.035 ns),
       and the touched paths of ``lane_sticky`` keep at least +0.164 ns
       (*Changes in metal only: the stage on release 1.0 and the two rehearsals*, section Both rehearsals on the base of 949fec1). Neither rehearsal needed a delay
       cell, so a hold repair in metal has not been made; the figures of one
       group are the specification's estimate.
   * - DR-E5
     - low
     - The top's channel between the lane columns has no rows, so spares
       cannot be placed there.
     - The top's spares go in the spine.
     - Run record *Spare cells: placement trials and the lanes' clocks*.
   * - DR-E6
     - low
     - A version bit driven by one tie cell cannot change to the other value
       without a spare inverter or a distant tie cell.
     - A tie-high and a tie-low cell beside each version bit.
     - Version rehearsal ``version3`` (2 to 3) on ``949fec1``: both levels
       SIGNOFF PASS, and the BIST bench, which checks the IDCODE of the
       change's model (0x3AC1_0001), passed on the changed top's netlist (*Changes in metal only: the stage on release 1.0 and the two rehearsals*, section Both rehearsals on the base of 949fec1).
   * - DR-E7
     - low
     - The released routing stages repair antennas by adding diodes, which a
       change in metal cannot do, and the XOR would fail.
     - Every group holds a spare diode. The stage in metal fails on an
       antenna violation instead of adding cells, and the router cures
       antennas by metal alone.
     - Rehearsal records on ``949fec1``: 0 antenna nets and 0 router
       violations on both levels of both changes, no spare diode used, and
       the strict antenna deck found 0 markers on the changed tops. The
       stage's refusal on an antenna violation was not seen on a real
       layout, since no rehearsal breaks a rule.


Later review of the 150 MHz grade
=================================

After release 1.1 the block is to close its core clock at 150 MHz as a new
base on the same outline and pins, with the testbench kept as it was at 1.1.
The plan of that grade was reviewed against the requirements, the
architecture, the locked limits and testbench, the kit's SRAM views and 1.1's
run records, and five faults and six minor cases were found.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 30 24

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-S1
     - high
     - A ninth pass cycle between the state read (end of C0) and the state
       write moves the write onto the edge of the next slot's state read on
       the single-port macro. At full rate the lane falls to four slots on
       and four off, 37.5 M passes/s or 9.4 Mpps at four passes.
     - A ninth cycle may go only ahead of the descriptor and state read
       edge. None was needed: the trial at 6.666 ns found no failing class,
       and the pass pipeline keeps its eight cycles (*Trial of the 150 MHz
       grade*).
     - Testbench ``workload`` at 6.666 ns: 18.752 Mpps in every lane, in
       both levels' sign-off (*Release 2.0*, the release run); the specification's pipeline table,
       unchanged.
   * - DR-S2
     - high
     - At 6.667 ns the simulator rounds the 3.3335 ns half period to whole
       picoseconds, the clock runs at 6.668 ns while the testbench counts
       6,667 ps, and the TAP sweep misses its foreseen edge at every point.
     - The grade's period is 6.666 ns, set once in the constraints' core
       clock file. The design descriptions give the testbench the same
       figure, and ``make period-check`` holds them to it (seen failing on
       designs at 7.5 ns).
     - Testbench ``tap`` and ``sweep`` at 6.666 ns on RTL and on both
       netlists (sign-off's bench and gate-level runs, *Release 2.0*, the release run).
   * - DR-S3
     - high
     - The locked limits allow ``clk`` up to 7.5 ns in every mode, so a
       capture SDC left at 7.5 ns would pass sign-off beside a function SDC
       at 6.666 ns.
     - Every mode file of both levels sources the one core clock file. The
       release record quotes the period of each mode as the sign-off
       command's own constraints read it.
     - Release record *Release 2.0*, the release run: ``clk`` at 6.666 ns in ``func``,
       ``capture``, ``bist`` and ``tap`` and 40 ns in ``shift``, at both
       levels and all three corners.
   * - DR-S4
     - medium
     - The plan gave 2.0 IDCODE version 3, which a metal revision of 1.1
       also reads, with the same part number and ID register.
     - Versions count per base. 2.0 has part number 0xAC15, version 1
       (0x1AC1_5001), and ID 0x0AC1_5100.
     - Testbench IDCODE and ID reads; the BIST bench's IDCODE and ID checks,
       seen failing on 1.1's ID and on 0x3AC1_0001.
   * - DR-S5
     - medium
     - The plan's registered reset per lane puts a scanned flop on the
       lanes' asynchronous resets, which would clear the lane's chains in the
       middle of a shift.
     - The test procedure holds ``rst_n`` inactive through every at-speed
       capture, ``capture.sdc`` follows it by case analysis, and reset faults
       are tested in slow capture (specification, At-speed capture and the
       core reset). No flop is added to the reset.
     - Flat scan shift on the final netlists, testbench ``resets`` and
       ``capture`` (``rst_n`` falling while ``scan_en`` is high), flat timing
       in ``capture`` at both corners (*Release 2.0*, the release run). Timed at speed, the path
       would miss by 2.770 ns (*Trial of the 150 MHz grade*).

Minor, in the same review:

* ``MEN``, ``WEN`` and ``REN`` need up to 0.97 ns of setup at the slow
  corner, so a macro clock planned early costs their paths. No macro clock is
  planned early in 2.0, because the memory reads met without it (SRAM reads
  of the top +0.092 ns flat in the trial).
* The two-port macros' clock-to-output reaches 5.44 ns and leaves 0.7 ns, not
  0.8. The specification's memory read table gives the figure.
* At 6.666 ns the TAP sweep meets only two sampling positions in a core
  period, so one third of the period is never swept. It is a weakness of the
  locked testbench, listed as ``bench_tap_sweep_positions`` in the open
  items; the TAP window check times both sides of the sampling edge on the
  final layout instead.
* The update pipeline's forward compares are already a cycle early, and U3
  also holds the refill cap and the token compare and subtract. U3 met
  without a change (+0.287 ns flat in the trial).
* A ninth pass cycle would lengthen an eight-pass descriptor by about 15
  cycles against the testbench's burst bound of 140. No ninth cycle was
  added, so the bound was not measured with one.
* The version-3 edit list of 1.1 cannot apply to 2.0. The rehearsals were made
  again on 2.0's base, with edit lists that find their nets through
  registers, ports and spare cells (*Changes in metal only*, the record of the rehearsals on 2.0's base).
