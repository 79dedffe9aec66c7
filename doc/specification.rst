=========================
gahnite-acl specification
=========================

gahnite-acl is the ACL classification engine of an automotive Ethernet switch
with four 10 Gb/s port groups. Each port group has its own lane, which takes
64-bit key descriptors from the parser and runs up to eight lookup passes per
descriptor over a hashed two-way rule table. A shared top applies every
lane's counter and policer update in one pipeline, returns the actions,
carries the 528-bit frame bus through two pipeline stages, and holds the
AHB-Lite configuration port, the TAP and the memory BIST. The process is IHP
SG13G2, timed at 1.08 V and 125 C for setup and at the fast corner for hold.
Release 2.0 runs the core clock at 150 MHz (6.666 ns) on the outline and pins
of releases 1.0 and 1.1, which ran it at 133.3 MHz (7.5 ns).

There are two levels. ``acl_lane`` is hardened once and placed four times in
``acl_top`` as ``u_lane0`` to ``u_lane3``, with no parameter override. Every
port, register field and ordering rule is given in the *gahnite-acl
interface* document. This document explains how the design produces that
behaviour, and derives its sizes and margins.


Lane
====

A descriptor enters a lane on ``desc_valid``/``desc_ready`` and waits in the
ingress queue (``INGRESS_DEPTH`` entries, 8 planned, 4 to 12 accepted). We
build 12, the most that is accepted, because the lane stays well under the
17,000 cells estimated even then (see Size). From there it is written into the descriptor memory at the tail of a ring of 64
tags, which allocates its tag. The pass scheduler then issues the tag's passes
one at a time, interleaved with those of other tags, through one pass
pipeline. When the last pass has written the final action, the tag retires at
the ring head, and the action and the frame length go to the top on the act
port. Because tags are freed only at the head, results leave each lane in
descriptor order.

A lane has four single-port memories, all ``_bm_bist`` macros of the kit.

======================  =====================================  ===================================================
Memory                  Macro                                  Contents
======================  =====================================  ===================================================
rule way 0, way 1       ``RM_IHPSG13_1P_256x64_c2_bm_bist``    one 64-bit rule entry per bucket
descriptor              ``RM_IHPSG13_1P_64x64_c2_bm_bist``     the descriptor by tag, then its final action
state                   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     the partial match state by tag
======================  =====================================  ===================================================


Classification
--------------

Each lane has 16 profiles and 8 pass profiles. A descriptor names its
profile, which gives the pass count and a pass profile for each pass. A pass
profile says which five descriptor bytes form the 40-bit key and which of
them to keep. One pass builds its key, hashes it to a bucket, reads both ways
of the rule table at that bucket and compares. A hit merges the rule's 24-bit
action fragment into the tag's partial state, and a hit whose rule has the
final flag ends the passes early. The bit layouts of the descriptor, the
profiles, the rule entry, the fragment and the action are in the interface
document (sections Descriptor ports, Register map and Result ports).

The bucket is the XOR of the five key bytes. A rule stores only ``key[39:8]``,
because the bucket and those 32 bits together fix ``key[7:0]``, so 32 stored
bits give an exact 40-bit match. The pass number in each entry lets one table
serve all passes, and the two ways give every bucket room for two rules,
512 per lane in all. Software places a third rule whose key falls in a full
bucket by using another pass or other key bytes. Both ways can hit only when
they hold the same pass and key, and then the higher priority wins, with way 0
winning a tie.

Merging keeps, for each of the counter, policer and queue fields, the value of
the last hit that enabled it, ORs the drop bits, and sets the hit flag. The
state memory is never cleared, so it holds the previous tag's state or a BIST
pattern. Pass 0 therefore ignores the state read and starts from an empty
state.

An example, for lane 0, makes the formats concrete. The descriptor
0x2010_0055_4433_2211 has profile 2 and length 64, and its bytes 0 to 4 are
0x11, 0x22, 0x33, 0x44 and 0x55. Software has written these values.

=======================  =======================  ===============================================
Register                 Value                    Meaning
=======================  =======================  ===============================================
PROFILE[2] (0x8008)      0x0100_0019              two passes, pass 0 uses pass profile 1, pass 1
                                                  uses pass profile 3
PASSPROF[1] (0x8044)     0x000F_C688              key bytes 0 to 4 from descriptor bytes 0 to 4
PASSPROF[3] (0x804C)     0x0001_801A              key byte 0 from descriptor byte 2, key byte 1
                                                  from byte 3, the rest disabled
way 0, bucket 0x11       0x8055_4433_2282_C1D3    valid, pass 0, stored key 0x5544_3322,
(0x9088, 0x908C)                                  counter 5, policer 7, queue 3
way 1, bucket 0x77       0x9A00_0000_4400_0020    valid, pass 1, final, priority 2, stored
(0x9BB8, 0x9BBC)                                  key 0x0000_0044, drop
=======================  =======================  ===============================================

Pass 0 builds the key 0x55_4433_2211, whose bucket is 0x11 ^ 0x22 ^ 0x33 ^
0x44 ^ 0x55 = 0x11, and hits way 0 there. The state now holds counter 5,
policer 7 and queue 3. Pass 1 builds the key 0x00_0000_4433, whose bucket is
0x77, and hits way 1, which adds drop. That rule is final, but pass 1 is also
the last pass, so early exit stays 0. The lane sends the action 0x660B_0790
(hit, drop, queue 3, counter 5 enabled, policer 7 enabled, two passes) with
length 64. The top adds 64 to COUNTER[5]. If TOKEN[7] holds at least 64, it
takes 64 off and the result is 0x660B_0790, and otherwise the result is
0xE60B_0790 with police_red set.


Pass pipeline
-------------

The macros' clock-to-output time is 5.22 ns at the slow corner, so every read
is registered at the macro pins, and no logic follows a read in the same
cycle.

======  ==============================================================================
Cycle   Work
======  ==============================================================================
C0      issue: the scheduler's tag addresses the descriptor and state memories (read
        edge at the end of C0)
C1      memory access, read data registered at the pins
C2      key select by pass profile
C3      hash, and the bucket addresses both rule ways (read edge at the end of C3)
C4      rule memory access, read data registered at the pins
C5      compare both ways
C6      merge the winner into the partial state
C7      state write (write edge at the end of C7), or on the last pass the final
        action written into the descriptor memory
======  ==============================================================================

Issue to write-back takes 8 cycles, within the 9 that the requirements allow.
A free-running phase bit splits time into two-cycle slots, and a pass issues
only in the even cycle. Each single-port memory then sees pass traffic on one
edge parity only, and its other users take the other parity.

==========  ======================================  ==================================================
Memory      Even edges                              Odd edges
==========  ======================================  ==================================================
descriptor  pass reads                              final-action write (always first), then retire read
                                                    and ingress write, taking turns
state       pass reads                              pass writes
rule ways   configuration writes and reads, clear   pass reads
==========  ======================================  ==================================================

A rule entry is written in one memory write from a staging register, so a
pass never sees half an entry.

The scheduler picks the oldest ready tag, counted from the ring head. The pick
takes the two cycles of one slot, so it masks the tag that issues at the
slot's first edge, whose ready bit clears on that same edge. A tag is ready
when it is allocated, has passes left and has no pass in flight. Its ready bit
sets again at its C7, so the earliest next issue of the same tag is C0 + 10,
and its state read always follows its state write. The scheduler keeps each
tag's pass index and pass count (64 x 6 bits). The count is taken from the
profile at allocation, so a profile write never changes a descriptor already
in the ring. The pass profile is read at C2 of each pass.


Throughput
----------

At one pass per slot a lane runs 150 MHz / 2 = 75 M passes/s. At four passes
per 64-byte frame that is 18.75 Mpps, against 10 Gb/s / ((64 + 20) x 8 bits)
= 14.88 Mpps needed, a margin of 26%. A frame also costs three odd
descriptor-memory edges (ingress write, final write, retire read), one per
slot, so frames of one to three passes run at most at one per three slots.

================  ===============  =================  =================
Passes per frame  Slots per frame  At 6.666 ns        At 7.5 ns
================  ===============  =================  =================
1 to 3            at least 3       at most 25.0 Mpps  at most 22.2 Mpps
4                 4                18.75 Mpps         16.7 Mpps
5                 5                15.0 Mpps          13.3 Mpps
8                 8                9.4 Mpps           8.3 Mpps
================  ===============  =================  =================

The table gives the rate that each lane sustains with every lane at full
rate, and one-pass frames and frames of four or more passes reach their rows.
For two and three passes the first row is only the descriptor memory's limit.
Such frames keep the memory's odd edges nearly fully busy, and a retire that
has to wait for a credit loses its edge. The top returns a credit in the cycle
after the action's update grant, and that grant can wait behind refills,
configuration operations and the other lanes. With every lane offered a
descriptor in every cycle, every result port ready, refills on and
configuration traffic, a lane sustains at least 0.14 two- or three-pass frames
per cycle (21.0 Mpps at 150 MHz), counted over cycles 8,000 to 14,000 after
the first descriptor is offered. The measurement on the RTL of ``8b91ec8`` (record *Rate
of one- to three-pass frames*) found such lanes at 0.150 to 0.167 frames per
cycle, and a lane can keep its lowest pattern for good. A lane that starts
empty runs lower while its ring fills. In the same measurement a 1,000-cycle
window in the first 8,000 cycles held as few as 129 frames (19.4 Mpps).

So at 150 MHz five-pass 64-byte frames also reach line rate, with 0.8% to
spare, and eight-pass frames cover it for frames of 114 bytes and longer
(10 Gb/s / ((114 + 20) x 8 bits) = 9.33 Mpps). A tag needs 10 cycles per
pass, so five active tags keep the pipeline full, and the rest of the 64 tags
cover the retire and result latency. The testbench's sustained workload run
measured the slowest lane at 16.667 Mpps at 7.5 ns (run of release 1.0,
``a3a9776``), and at 18.752 Mpps at 6.666 ns (release run of 2.0), the full
rate of four-pass frames at each period.


Act port and configuration
--------------------------

Every lane input is registered next to its pin and every output comes from a
flop, so a lane sees a reply to its own output two cycles late. The act port
therefore runs on credits. The lane holds two, spends one per action, and gets
one back on ``act_credit`` when the top's two-entry input buffer for that lane
frees a place. A ready signal would have made the lane send one action twice.

Configuration arrives from the top on the ``cfg_*`` request and acknowledge
port, one request at a time. The top drives ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` of all four lanes from one set of registers and pulses only the
addressed lane's ``cfg_req``, so the other lanes ignore them. Profile and pass profile registers are written
in one cycle. Rule accesses wait for an even edge. After every core reset the
lane writes zero into every rule entry of both ways, one bucket per even edge,
so the clear takes 512 cycles. Until it ends the lane keeps ``desc_ready`` low,
answers configuration with an error, and holds ``cfg_ready_state`` low.


Top
===

Update pipeline
---------------

A round-robin arbiter grants one operation per cycle among the four lanes'
input buffers, the refill engine and configuration accesses to the counter
and policer memories. The round-robin order is lane 0, 1, 2, 3, refill,
configuration, and after reset the arbiter starts at lane 0. Grant order is
the order of effect. A lane is granted
only while its result FIFO (4 entries) has a free entry for every operation of
that lane in flight plus this one, so one stalled result port never blocks the
others.

=======================  ====================================  ===========================================
Memory                   Macro                                 Word
=======================  ====================================  ===========================================
counters                 ``RM_IHPSG13_2P_256x32_c2_bm_bist``   32-bit byte count, wrapping
token levels             ``RM_IHPSG13_2P_256x32_c2_bm_bist``   token level in bytes
policer configuration    ``RM_IHPSG13_2P_256x32_c2_bm_bist``   refill amount and burst limit
=======================  ====================================  ===========================================

======  ===================================================================================
Cycle   Work
======  ===================================================================================
U0      grant
U1      read address on port A of the three macros (read edge at the end of U1)
U2      read data registered at the pins
U3      32-bit add, or refill with burst cap, or token compare and subtract, with bypass
U4      write on port B (write edge at the end of U4), result into the lane's result FIFO
======  ===================================================================================

An operation's read comes before the writes of the three operations granted
just before it, and a two-port read of an address written in the same cycle
returns undefined data. So U3 compares its indices with those of the last
three results (distances 1, 2 and 3) for each memory and takes the newest
match in place of the memory data. The add and the bypass select fit in one
cycle. Every action passes the pipeline, also with both enables off, so
results stay in order.

The refill engine asks for one refill every 16 cycles while ``CTRL.refill`` is
set, the top's clear has ended and BIST has not started, so each policer is
refilled every 4,096 cycles (27.3 us at 150 MHz). At full rate the pipeline
carries 4 x 18.75 M + 9.4 M = 84.4 M operations/s, 0.56 per cycle, so a
requester waits at most five cycles for its grant. Configuration reads and
writes of the three memories pass the same pipeline and are ordered against
updates. After every core reset the pipeline writes zero into the three
memories in parallel, one word of each per cycle through the U4 write
registers, so the top's clear takes 256 cycles and ends well before the lanes'
512.


Frame bus
---------

``bus_in[527:0]`` enters on the west edge and ``bus_out[527:0]`` leaves on the
east edge after exactly two register stages of 528 scan flops each. The bus
has no valid bit that the block could use, so both stages are clocked every
cycle, with no clock gate and no reset. Their clock power (about 3.5 mW) is
part of the power estimate below. The floorplan holds each stage to one of
the two gaps in the spine's memory row, centred about 860 and 1,820 um from
the west edge, which gives the three wire segments about 860, 960 and 860 um.

================================  =======================================  ====================
Segment                           Budget                                   Wire
================================  =======================================  ====================
``bus_in`` pin to stage 1         6.666 - 3.75 - 0.225 = 2.691 ns          about 860 um
stage 1 to stage 2                6.666 - 0.225 = 6.441 ns                 about 960 um
stage 2 to ``bus_out`` pin        6.666 - 3.4 - 0.225 = 3.041 ns           about 860 um
================================  =======================================  ====================


Configuration bridge
--------------------

The AHB-Lite slave runs on ``hclk``. ID and STATUS are answered there. Every
other access crosses to the core domain as one four-phase transfer. The
fabric side raises a request level, and the core side answers with an
acknowledge level and then waits for the request to fall. Address, control
and write data cross in holding registers, and read data and the error flag
come back in holding registers. These registers have no reset and load only
when a request or a response starts, so a reset of one domain never changes a
word that the other domain still reads. Each level crosses through a two-flop
synchronizer, and the held words are timed to settle within one core period.

The four-phase handshake keeps each reset local:

* The core acts only on a request that it sees rise after its own reset has
  ended. Its request synchronizer shows "high" while it is in reset, so a
  request left open across a core reset is never taken as new.
* The fabric side starts a request only while the synchronized acknowledge is
  low. Its acknowledge synchronizer shows "high" while ``hresetn`` is low, so
  after ``hresetn`` the first request waits until the core has dropped an old
  acknowledge.
* A core-in-reset flag, set by the core reset and cleared once the core has
  seen the request low, crosses into ``hclk`` and ends any open transfer with
  ERROR.
* STATUS copies the core's flags through synchronizers that ``hresetn`` does
  not reset, so STATUS is correct in the first transfer after ``hresetn``.

The core side decodes the core registers, the three memories (as operations
of the update pipeline) and the four lane windows (on the lanes' ``cfg_*``
ports).


Address map and access classes
------------------------------

========================  ========================================  ==============
Region                    Contents                                  Class
========================  ========================================  ==============
0x0000, 0x0004            ID, STATUS                                fabric
0x0008 to 0x0010          CTRL, BIST_CTRL, BIST_STATUS              core
0x1000 to 0x1BFC          COUNTER, TOKEN, POLCFG (256 words each)   memory
0x8000 to 0xFFFF          lane windows, 0x2000 bytes per lane       memory
========================  ========================================  ==============

The classes exist because of where each register lives. Fabric registers are
held on the ``hclk`` side and answer at all times. Core registers need the
core out of reset. Memory accesses must also wait for the post-reset clear,
which would otherwise overwrite an early write with zero, and they are refused
from BIST start until the next core reset, because the memories then hold test
patterns and an access would wait for the BIST to end. The field layouts and
the exact conditions are in the interface document (Register map and Access
classes).


Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions BYPASS, IDCODE, BIST_CTRL and BIST_STATUS (codes in the interface
document, Test access port). The block has no boundary register, because its
ports are internal to the chip, so EXTEST and SAMPLE/PRELOAD select the bypass
register. The instruction and the BIST start load on the falling edge of
``tck`` inside Update-IR and Update-DR, as IEEE 1149.1 asks, and nothing
decodes the new instruction before the next state. ``tdo`` and ``tdo_en``
change on the falling edge too. ``tdo_en`` is 1 from the falling edge in
Shift-IR or Shift-DR to the falling edge in the Exit1 state that follows, which
is exactly while ``tdo`` carries shifted data, so the chip can drive its TDO
pad from it.

Update-DR of BIST_CTRL with a 1 raises the start pulse at the falling edge in
Update-DR, and the pulse lasts one ``tck`` cycle, to the next falling edge.
The core samples it through a two-flop synchronizer and starts BIST on the
first sample that shows it high, so the pulse is taken once. At 50 ns it spans
7.5 core periods, and ``tck`` must stay below half the core frequency so that
every pulse spans at least two. A ``trst_n`` clears the pulse at once. One
that is asserted before the falling edge in Update-DR starts nothing, because
the TAP leaves Update-DR before the pulse can rise. One asserted after that
edge cancels the start if it clears the pulse before a rising edge of ``clk``
has loaded it into the synchronizer's first flop. Once that flop holds the pulse, the start is in the
core, and a TAP reset no longer stops BIST. So the outcome turns on the first
rising edge of ``clk`` to reach that flop after the pulse has reached it.

Seen from the pins, each of the two races has its own pair of paths. At the
update, ``tck`` to the start flop runs against ``trst_n`` to its clear. At
the sampling edge, the pulse's edge from ``tck`` or ``trst_n`` through the
start flop into the synchronizer runs against ``clk`` to it. The interface
document allows 1.25 ns for each, on either side of the update and of the
sampling edge, the first rising edge of ``clk`` at the pin more than 1.25 ns
after the update (Test access port). The layout must keep each difference,
with the synchronizer's setup and hold, within that margin. At 6.666 ns the
sampling edge comes at most 1.25 + 6.666 = 7.916 ns after the update, well
inside the 50 ns pulse.

The pulse reaches the synchronizer's first flop (``u_bist.u_tap_sync.first``)
through two ``sg13g2_dlygate4sd3_1`` cells, which the top's ECO puts beside
that flop on the routed top. At the slow corner the flop's clock arrives
about 2.5 ns after the edge at the ``clk`` pin, while the path from
``trst_n`` through the start flop's clear to the synchronizer is short.
Without the delay cells, a ``trst_n`` 1.25 ns after a core edge took the
pulse away from the flop's input before that edge arrived, and the TAP
window check, which times both races on the final layout, failed by
0.360 ns (build of ``503aaea``). With them every side keeps at least
1.125 ns beyond the margin at the slow corner and 1.169 ns at the fast
corner (release run of 2.0.1; 0.845 ns and 1.146 ns in 2.0). Release 1.1 met the same window by 0.104 ns, only because repair
had grown a chain of buffers on the TAP's reset tree.

The testbench's ``trst_n`` sweep has a known gap at this period. Its updates
fall at multiples of the 50 ns ``tck`` cycle, which is 7.5 core periods, so
the sampling edge meets only two positions within a core period, and about
one third of the period is never swept. The testbench is kept as it was for
release 1.1, so the gap stays.

The core synchronizer counts as "seen" while the core is in reset and until it
holds a sample taken after the release, so a pulse that overlaps the end of a
core reset starts nothing. A core reset after the start was taken ends BIST,
as at any other time.

BIST_STATUS captures a synchronized copy of the controller's status word. The
controller writes the report into that word some cycles before it sets done
(how many is given in the interface document, BIST_STATUS), so a copy that
shows done never mixes old and new fields. The TAP's own flops are not
scanned, because the TAP controls the test.


IDCODE version
--------------

The IDCODE register captures bits [27:0] from the package constant
``IDCODE_FIXED`` (part number 0xAC15, manufacturer field 0 and bit 0 set) and
bits [31:28] from a version field that a change in metal alone can set. Each
version bit comes from its own ``acl_metal_tie`` wrapper, ``u_tap.u_version0``
for bit 28 up to ``u_tap.u_version3`` for bit 31. A wrapper holds a tie-high
cell (``u_high``) and a tie-low cell (``u_low``), and its output is the one
that its bit of ``IDCODE_VERSION`` names. That net is the bit's capture
input, which the IDCODE register's flop of the bit (``u_tap.dr_shift[28]`` to
``u_tap.dr_shift[31]``) loads in Capture-DR.

Synthesis keeps both cells of every pair, the unused one with its output
open, and folds neither value into the capture logic. The flow places each
pair beside the flop of its bit, so either cell can drive the capture input
over a short wire.

Versions count per base. A new base gets a part number of its own and starts
again at version 1, and each change in metal on that base raises the version.
Release 2.0 is a new base at 150 MHz, so it has part number 0xAC15, and a
metal revision of 1.1 that reaches version 3 still reads part number 0xAC10.
No 1.1 part reads like a 2.0 part, and a tester that picks its 6.666 ns
patterns by IDCODE must compare the part number as well as the version.

The ID register names the base too. It holds the IDCODE's part number in bits
[27:12] and 0x100 in bits [11:0], the value that releases 1.0 and 1.1 already
read (0x0AC1_0100). ID is a constant of the base layers and does not follow the
version, so only the IDCODE tells a metal revision from its base.

======================  ===========  ======  =======  ===========  ============================================
Release                 IDCODE       Part    Version  ID           Version bits
======================  ===========  ======  =======  ===========  ============================================
1.0                     0x1AC1_0001  0xAC10  1        0x0AC1_0100  a constant folded into the logic, fixed in
                                                                   the base layers
1.1                     0x2AC1_0001  0xAC10  2        0x0AC1_0100  bit 29 on its tie-high cell, bits 28, 30 and
                                                                   31 on their tie-low cells
metal revision of 1.1   0x3AC1_0001  0xAC10  3        0x0AC1_0100  bits 28 and 29 on their tie-high cells
2.0                     0x1AC1_5001  0xAC15  1        0x0AC1_5100  bit 28 on its tie-high cell, bits 29, 30 and
                                                                   31 on their tie-low cells
metal revision of 2.0   0x2AC1_5001  0xAC15  2        0x0AC1_5100  bit 29 on its tie-high cell, bits 28, 30 and
                                                                   31 on their tie-low cells
======================  ===========  ======  =======  ===========  ============================================

A change in metal sets a bit by moving the bit's net from the tie cell that
drives it to the other cell of its pair. No cell is added, moved or removed,
and only the wires and vias of that net change. For example, version 2 of
part 0xAC15 moves bit 28 from ``u_tap.u_version0.u_high`` to
``u_tap.u_version0.u_low`` and bit 29 from ``u_tap.u_version1.u_low`` to
``u_tap.u_version1.u_high``, and leaves bits 30 and 31 alone. The RTL of such
a revision sets ``IDCODE_VERSION`` to the new value, so that its netlist and
the changed layout stay equivalent.


Memory BIST
===========

All 19 macros are tested in parallel through their BIST ports, at one
operation per cycle, with March C- over a set of word backgrounds. March C- is
the six-element test below, ten operations per word (10N). It is listed as
March C in the Polish article on March tests for RAM (section *Rodzaje
algorytmów March*), and it is the 10N form of the 11N March C in the lecture
*Wykład 5: testy pamięci RAM* (slide *Wydajność testów*). It detects stuck-at,
transition, address decoder and unlinked coupling faults.

=======  =========  ===================  ================================
Element  Order      Operations           Two-port macros
=======  =========  ===================  ================================
M0       up         w(D)                 write on A
M1       up         r(D), w(~D)          read on A, write on B
M2       up         r(~D), w(D)          read on B, write on A
M3       down       r(D), w(~D)          read on A, write on B
M4       down       r(~D), w(D)          read on B, write on A
M5       up         r(D)                 read on A
=======  =========  ===================  ================================

Here D is the background word and ~D its complement. A word-oriented memory
needs several backgrounds, so that bits of one word also meet each other in
different value pairs, and the multiple-background argument of *Algorithme de
Test de Mémoire pour "Neighborhood Pattern sensitive Faults"* (sections II and
III) extends the same idea to neighbouring cells. For a w-bit word the
standard set is the solid background and log2(w) checkerboards, in which bit
*j* of checkerboard *k* is the inverse of bit *k* of *j*.

**Lanes (64-bit words).** The seven standard backgrounds are
0x0000_0000_0000_0000, 0x5555_5555_5555_5555, 0x3333_3333_3333_3333,
0x0F0F_0F0F_0F0F_0F0F, 0x00FF_00FF_00FF_00FF, 0x0000_FFFF_0000_FFFF and
0x0000_0000_FFFF_FFFF. Bit 63 is 0 in all of them. That is enough, because a
single-port macro has one port, which reads D in M1, M3 and M5 and ~D in M2
and M4, and writes both. Every data bit is read and written as 0 and as 1
through the only port with the solid background alone.

**Top (32-bit two-port words).** The six standard backgrounds are 0x0000_0000,
0x5555_5555, 0x3333_3333, 0x0F0F_0F0F, 0x00FF_00FF and 0x0000_FFFF. The engine
reads by port A in M1, M3 and M5 and by port B in M2 and M4, and writes by the
other port, so that each port reads and writes every address in both
directions. It drives one BIST_EN and one set of port A and port B BIST pins
for all three macros, which therefore see the same operation in every cycle,
and it compares each macro's read data on its own. But then port A reads and writes only D, and port B only ~D. Bit
31 is 0 in all six backgrounds, so port A would never read or write a 1 in bit
31, and port B never a 0. A stuck-at-0 on port A's bit 31 would pass. We add
0xFFFF_FFFF as a seventh background, which gives every bit both values on both
ports. Simultaneous operations on both ports are not tested.

**Cycle counts.** The 256-word macros take 7 x 10 x 256 = 17,920 cycles, in
the lanes and in the top alike, and the 64-word macros 7 x 10 x 64 = 4,480.
With the entry and exit steps below, done is set about 17,951 cycles after the
start reaches the core, and the interface bounds it at 18,000 from the port
event of either start, within the 25,000 that the requirements allow.

=============================================================  ==============
Step (cycles counted from the start seen in the core, s)       Edge
=============================================================  ==============
controller raises ``bist_stop``                                s + 1
lanes register it, no new pass issues, result FIFOs emptied    s + 2
(``res{i}_valid`` falls), controller begins to test quiet
and idle
last pass in flight writes its state                           s + 10 at most
all ``bist_quiet`` high and update pipeline empty              s + 11
controller raises ``bist_run``, lanes register it              s + 12, s + 13
every MEN and BIST_MEN low for one cycle, BIST_EN set, one     s + 14, s + 15
idle cycle
March, 17,920 operations                                       s + 16 to
                                                               s + 17,935
last compare, MEN low, BIST_EN cleared, one idle cycle         about s + 17,938
report written into the status word                            about s + 17,943
done set                                                       about s + 17,951
=============================================================  ==============

**Entry.** A start from BIST_CTRL or the TAP raises ``bist_stop``. It stops
descriptor acceptance, ingress writes, pass issue, retire reads, actions,
lane grants, refills, configuration operations and the post-reset clear, and
empties the result FIFOs. The units see ``bist_stop`` only in the cycle after
it rises, so the controller begins to test the lanes' ``bist_quiet`` and the
update pipeline's idle flag one cycle later. It waits until no pass and no
update is in flight, at most 13 cycles, and does not wait for queued results,
because a stalled result port would hold off BIST for ever. Each engine then holds every
MEN and BIST_MEN low for one cycle, switches BIST_EN, waits one more cycle and
runs, because the macros allow no access in the cycle before and after
BIST_EN changes. Exit mirrors entry. Traffic stays stopped until the next core
reset, so no lane can send a BIST pattern as a result.

**Report.** Each engine keeps, for each of its macros, the address of the
first failing read in test order, and reports its lowest-numbered failing
macro. The controller reports the lowest-numbered failing macro of all 19 (0
to 18) with that address, and always lets the test run to the end. After BIST
the memories hold test patterns, so a core reset must follow before traffic.


Clocks
======

==========  ========  =============  ==================  =========================
Clock       Period    In scan shift  Setup uncertainty   Domain
==========  ========  =============  ==================  =========================
``clk``     6.666 ns  40 ns          0.225 ns, 1.2 ns    lanes, update pipeline,
                                     in shift            frame bus, BIST
``hclk``    10 ns     40 ns          0.3 ns, 1.2 ns in   AHB-Lite slave
                                     shift
``tck``     50 ns     50 ns          1.5 ns              TAP
==========  ========  =============  ==================  =========================

``clk`` runs at 6.666 ns in function, capture, BIST and TAP modes, 150 MHz
against the 133.3 MHz (7.5 ns) of releases 1.0 and 1.1. Every other period,
and every port budget of the top, is the same in nanoseconds as in those
releases. The period is 6.666 ns rather than 6.667 ns because its half
period, 3.333 ns, is a whole number of picoseconds. The simulator keeps time
in picoseconds, so at 6.667 ns it would round the half period and run the
clock at 6.668 ns while the testbench counts 6,667 ps, and the ``trst_n``
sweep, which predicts core edges about a hundred cycles ahead, would miss
them. The period is set once, in ``constraints/core_clock.sdc``, which every
mode of both levels sources, and the testbench's runs take the same figure
from the design descriptions. The sign-off limits still accept ``clk`` up to
7.5 ns in every mode, so the 6.666 ns is this design's own target, and each
run record quotes the clock period of every mode as sign-off read it.

The three clocks are asynchronous. Every top-level constraint set defines all
three, and every crossing is a two-flop synchronizer on a level, or a held word
whose path is bounded at one core period (6.666 ns, in every mode), as listed
below.

============================================  =============  ==========================
Crossing                                      Direction      Kind
============================================  =============  ==========================
bridge request                                hclk to clk    level, two-flop
bridge acknowledge                            clk to hclk    level, two-flop
address, control and write data               hclk to clk    held while request is open
read data and error flag                      clk to hclk    held while acknowledge is up
core-in-reset, initialized, BIST flags        clk to hclk    levels, two-flop
BIST start pulse                              tck to clk     one-``tck`` pulse, two-flop
BIST status word                              clk to tck     two-flop per bit, fields
                                                             settle before done
============================================  =============  ==========================

``clk`` enters on the south edge and is buffered to the spine centre, from
where the top's tree feeds the spine's registers and the four lanes' clock
pins. Each lane's clock pin sits in the middle of its spine edge, so the four
pins face each other in pairs across the spine at about one quarter and three
quarters of the die width, symmetric about the spine's centre, and the tree
reaches them with equal length. The requirements allow 0.8 ns of core skew across partitions. We aim for 0.25 ns between the mean
arrival at lane registers and at top registers, because hold at the lane
boundary grows with that skew (see Hold buffers).

The setup uncertainty of ``clk`` outside shift, 0.225 ns, is the least that
the sign-off limits accept. That is 3.4% of 6.666 ns, a little more than the
3% of the period that the other clocks take, and in shift ``clk`` too (3% of
7.5 ns was the same 0.225 ns). Hold uncertainty is 50 ps for every clock, and
OCV is 5% early and late.


Timing modes
------------

============  ============================================================
Mode          Settings
============  ============================================================
``func``      ``test_mode`` = 0, ``scan_en`` = 0, functional periods
``shift``     ``test_mode`` = 1, ``scan_en`` = 1, ``clk`` and ``hclk`` at
              40 ns, ``tck`` at 50 ns
``capture``   ``test_mode`` = 1, ``scan_en`` = 0, functional periods
              (at-speed capture)
``bist``      the macros' BIST_EN paths active, functional periods
``tap``       the TAP and its data registers, with the core running
============  ============================================================

A lane has no TAP logic and keeps running on ``clk`` while the TAP shifts, so
its ``tap`` mode has the functional constraints. Both levels are timed in all
five modes, at the slow and the fast corner.


Port budgets and the lane boundary
----------------------------------

The top's port budgets are in the interface document. They are the same in
nanoseconds as in release 1.1, and so is the uncertainty, so every path
between a die-edge port and a register inside has 0.834 ns less than at
7.5 ns. At 6.666 ns less 0.225 ns of setup uncertainty, 6.441 ns are shared by
the outside, the top's route and the lane. Every lane input is registered
next to its pin and every output comes from a flop, so the lane keeps 1.275 ns
on each side, as at 7.5 ns, and the shorter period comes off the outside. The
lane's ``rst_n`` comes from the top's reset synchronizer in the spine, and the
lane keeps 2.275 ns for its reset tree.

===============================  =====================  ===========  =========
Share                            Derivation             At 6.666 ns  At 7.5 ns
===============================  =====================  ===========  =========
usable cycle                     period - 0.225         6.441 ns     7.275 ns
outside a lane port              usable - 1.275         5.166 ns     6.0 ns
outside the lane's ``rst_n``     usable - 2.275         4.166 ns     5.0 ns
``desc_ready`` route, lane edge  outside - 3.0 (north   2.166 ns     3.0 ns
to north port                    port budget)
===============================  =====================  ===========  =========

The lanes' ports are timed at these figures from the mean clock arrival at
the lane's registers. In capture the test procedure holds ``rst_n`` inactive
(see At-speed capture and the core reset), so the lanes' reset is timed at
the core period only from the synchronizer, in the other modes.

The tightest path across the boundary is ``desc_ready`` of lanes 2 and 3. It
leaves the lane at its spine edge, crosses the spine and lane 0 or 1 on
TopMetal1 (about 1.45 mm with the 560-um spine, plus a short jog in the
spine) and must reach the north port 3.0 ns before the edge, which leaves
2.166 ns for that route. The plan estimated the whole path at 6.9 of 7.5 ns
with a 350-um spine, and the taller spine adds 130 um of wire to it. That
estimate does not fit in 6.441 ns, and the +0.100 ns of setup slack at the
worst that flat timing measured at 7.5 ns in the run of release 1.0
(``a3a9776``) says nothing of this period. A path across the lane boundary or
to a die edge that does not fit is mended with a register at its cause, for
example a skid buffer at a handshake, which keeps the valid/ready behaviour,
and never by moving one side's clock alone.

A read from a macro leaves little of the cycle. The single-port macros'
clock-to-output is 5.15 to 5.46 ns at the slow corner over the loads and
clock slews that a read register sees, and the two-port macros' reaches
5.44 ns. With the 5% late derate, what is left of the 6.441 ns for the wire
and the read register's setup is this.

===========  ===============  ===============  ===============
Macros       Clock to output  With 5% derate   Left
===========  ===============  ===============  ===============
single-port  5.15 to 5.46 ns  5.41 to 5.73 ns  0.71 to 1.03 ns
two-port     up to 5.44 ns    5.71 ns          0.73 ns
===========  ===============  ===============  ===============

The read registers therefore sit in the band of eight rows along each
macro's pin edge (see Lane outline). Where a report shows that short, a
macro's clock may be planned to arrive earlier than its read registers'
clocks by a fixed amount, about 0.3 ns. The macro's input paths lose that
amount. Their address and data setup is negative, but ``MEN``, ``WEN`` and
``REN`` need up to 0.97 ns of setup at the slow corner, so their drivers sit
next to the pins.


Resets
======

``rst_n`` (core), ``hresetn`` (fabric) and ``trst_n`` (TAP) are asserted
asynchronously. ``rst_n`` is released through a two-flop synchronizer in the
core domain, and the lanes get the synchronized reset on their ``rst_n``. In
test mode the synchronizer is bypassed, so the tester controls the reset
directly. ``hresetn`` is released in step with ``hclk`` (AMBA) and ``trst_n``
with TMS held at 1 (IEEE 1149.1), so both are used directly and timed as
inputs of their own clocks. A synchronizer there would keep the logic in reset
two cycles longer and lose the master's first transfer.

What each reset does alone is listed in the interface document (Resets). The
logic itself needs very little of each reset:

``rst_n``
   Core flops clear at once on the asynchronous assertion, and the core-side
   synchronizers (request and TAP start) count as "seen" until they hold a
   sample taken after the release. So any pulse that the cells accept clears
   the core. Flops without reset need no cycles, because the bus stages carry
   data only and every pipeline data register is qualified by a valid bit
   that resets. The core-in-reset flag falls at the fifth ``clk`` edge after
   the release (two for the reset synchronizer, two for the request
   synchronizer and one for the flag), or at the sixth when the release is
   too close to the first edge, and from then on the core takes requests.
   The fabric side sees the flag fall up to 3 ``hclk`` cycles later. The
   flag is set at the assertion and stays up for more than 4 ``clk`` cycles
   (26.7 ns) after the release, so the fabric side sees even the shortest
   pulse and ends an open transfer with ERROR. Because the flag falls only
   once the core sees the request low, a transfer that is open at the
   release could hold it up. It does not, since the fabric side starts no
   request while it sees the core in reset and withdraws an open one within
   4 ``hclk`` cycles of the assertion, well inside the minimum low time.

``hresetn``
   The fabric flops clear at once and the request falls with them. The
   acknowledge synchronizer counts as high for two ``hclk`` cycles after the
   release, and a new request then waits for the core to drop an old
   acknowledge, however short the reset was. One ``hclk`` cycle is therefore
   enough, and two at power-up, because the STATUS synchronizers have no
   reset and need two edges to hold valid samples before the first transfer.

``trst_n``
   The TAP flops clear at once, and the start pulse with them, so any pulse
   that the cells accept will do, and 2 ``tck`` cycles are ample.

The minimum lengths that the interface document gives (Resets) are longer
than this on purpose. They hold margin over what the logic needs, for the
tester and for clocks that start while the reset is low.

The testbench applies each reset at exactly these lengths, alone and
together, from a random start state, in mid-traffic and in each cycle of a
transfer between clocks, and makes an access in the first cycle after each
reset ends.

A core reset during BIST drops BIST_EN and the memory enables at once. The
word being accessed may then be corrupted, which does not matter, because the
post-reset clear rewrites the rule, counter and policer memories, and the
descriptor and state memories are written before they are read. The first
memory access after the release comes at least two cycles later, so the
macros' rule for the cycle after a BIST_EN change holds.


Scan
====

The design has 16 scan chains, ordered by placement. Each lane holds four
equal segments (``scan_in[3:0]`` to ``scan_out[3:0]`` on the lane), stitched
after placement. Top chain *k* runs from ``scan_in[k]`` through top segment
*k*, then through segment *k* mod 4 of lane *k* / 4, to ``scan_out[k]``. The
top's scanned flops are split into 16 equal segments. Since the lanes are
identical, every chain is T/16 + L/4 flops long, with T and L the scanned flop
counts of the top and of one lane, and any two chains differ by at most two
flops, well within the 2% that the requirements allow.

Synthesis gives 3,472 flops per lane and 3,250 in the top, of them 1,056 in
the frame bus and about 110 in the TAP, which is not scanned. Chains are
then about 1,065 flops long, and a load takes about 43 us at 25 MHz.

A lockup latch (``sg13g2_dllrq_1``, transparent while its clock is low) ends
every segment and sits at every change of clock tree inside one, including
between ``clk`` and ``hclk`` flops in the top. It holds the launching flop's
new value back by half a cycle, which gives 20 ns of hold margin between trees
in shift. The TAP flops are not scanned. Clock gates are ``sg13g2_slgcp_1``
with ``test_mode`` on their test enable, so every flop is clocked in test
mode. The SRAM wrappers force MEN and BIST_MEN low while ``scan_en`` is high.
The chain order is written out after stitching and delivered with the
netlists.

Each ``scan_out`` is gated with ``scan_en`` at both levels. The lane's
stitch step puts an AND cell between the latch that ends each segment and
its port, and the top RTL drives ``scan_out[k]`` as ``scan_en`` AND the
lane's ``scan_out``. Outside shift, where the constraints hold ``scan_en``
at 0, the port is constant and needs no timing exception. In shift it
changes after the falling edge of ``clk``, as the end latch does.

Every ``clk`` or ``hclk`` edge with ``scan_en`` high shifts the chains, so
the state of every scanned register is undefined after it. The design is in
a known state again only after both ``rst_n`` and ``hresetn`` have been
asserted and released. In the run of release 1.0 (``a3a9776``) the scan check
shifted through every chain of the final netlists and found each 1,064 or
1,065 flops long (0.09% apart). The chain order comes with the hand-off views
(*gahnite-acl integration notes*, Scan chains).


At-speed capture and the core reset
-----------------------------------

Capture runs ``clk`` at 6.666 ns and ``hclk`` at 10 ns. With ``test_mode`` = 1
the core reset bypasses its synchronizer, so in capture ``rst_n`` runs from
the south port over the spine into the reset tree of every lane. In the run
of release 1.1's layout (``949fec1``) that path was the tightest of flat
timing at 7.5 ns, met by +0.012 ns, and at 6.666 ns it has 0.834 ns less. The
test procedure therefore keeps the reset out of at-speed capture:

* ``rst_n`` is held high from the last shift cycle of a load through every
  capture pulse at the functional periods.
* Reset faults are tested in slow capture. A pattern that asserts or
  releases ``rst_n`` captures at the 40 ns cycle of shift.

The capture mode's constraints hold ``rst_n`` at 1 by case analysis, with
this procedure as the reason. The reset's paths from the pin are still timed,
in shift, at the 40 ns cycle and with the 10 ns budget of the test ports, and
those are the paths that slow capture uses. For example, a reset pin of a
lane flop stuck at 1 is found by a pattern that loads 1 into the flop, pulses
``rst_n`` in a 40 ns capture cycle and unloads 1 where 0 was expected.

A reset stage inside the block, cleared by the pin and released on ``clk``,
would time the reset at speed as well. It is not used. A scanned flop on the
lanes' asynchronous resets would clear their chains in the middle of a shift,
and a stage kept off the chains would change the frozen RTL for a path that
the procedure already covers.


Size
====

The requirements estimated 17,000 cells in each lane and 12,000 in the top's
own logic, about 80,000 in all, and 29,000 unique. The design is far
smaller. The counts below are of standard cells, without the macros, and
come from release 2.0.1's layout (the release run of ``576d5b0``): synthesis
as sign-off counts it, and the cells and cell area of the final layouts with
the spare cells counted apart. Clock trees, repair buffers and hold cells
raise the final count above the synthesis count.

========================  ========  =========  ===========  ===============  ======================
Level                     Estimate  Synthesis  Final cells  Final cell area  Spare cells
========================  ========  =========  ===========  ===============  ======================
lane, 12 ingress entries  17,000    10,135     15,734       343,090 um2      611 in 8,335 um2
top's own logic           12,000    9,527      18,162       348,780 um2      651 in 8,880 um2
block                     80,000    50,067     81,098       1,721,141 um2    3,095 in 42,221 um2
========================  ========  =========  ===========  ===============  ======================

Release 2.0's layout counted 14,992 and 16,894 final cells with 334,537 um2
and 339,037 um2. The lane's slew bound and the top ECO's margins of 2.0.1
add the difference.

Release 2.0 has release 1.1's RTL but for the top's identity constants.
With the constraints at 6.666 ns, synthesis gives 40 cells fewer in the lane
and 90 more in the top than in release 1.1, so each lane is about 10,100 cells,
the top's own logic about 9,500 and the block about 50,000, with 19,684
unique. Release 1.0 (``a3a9776``) counted 10,175 cells in the lane and 9,440
in the top, with final cell areas of 335,141 um2 and 331,260 um2 and no
spares, and release 1.1 (``949fec1``) counted 10,175 and 9,459, with
341,574 um2 and 336,421 um2 and spare cells of 6,702 um2 and 8,375 um2.

The requirements do not break the estimates down, but two things show where
they and the design part. The first is the size of a cell. The plan sizes a
lane for about 300,000 um2 of cells after scan, which at 17,000 cells
is 17.6 um2 a cell. The lane's synthesis takes 289,490 um2 after the scan swap
(see Lane outline), about 28 um2 a cell, because its 3,472 flops, all scan
flops after the swap, are a third of its cells. So the area came out near
the estimate and the count did not.

The second is how much of the function the design keeps in its macros or
shares between users:

* The wide stores are macros. The descriptors and partial
  states of a lane's 64 tags, its 512 rules, and the top's 768 words of
  counters, token levels and policer configuration are all SRAM words. A tag
  keeps only its pass index, pass count and profile number (10 bits) and a
  few flags in flops.
* The datapaths are narrow. A rule stores 32 key bits, because the bucket
  implies the low key byte, so each way compares 32 key bits, and a rule's
  action fragment is 24 bits.
* One pipeline serves many users. One pass pipeline, with one key select, one
  hash and the two compares, serves every pass of every tag in a lane. One
  update pipeline, whose U3 holds the only counter add, token subtract and
  refill of the block, serves four lanes, the refill engine and
  configuration.
* Control and test logic is shared. One set of configuration registers
  drives the ``cfg_*`` ports of all four lanes, and one staging register
  serves every rule write of a lane. A lane has one BIST engine for its four
  macros, and the top's engine drives its three macros through one set of
  BIST pins. The TAP has no boundary register, and the bus stages have no
  clock gate, enable or reset.

Where the design is larger than the plan, it is within what the requirements
accept: 12 ingress entries against 8, and a seventh word background in the
top's BIST engine (see Memory BIST). No logic is added to reach the
estimated size, and the lane's outline was derived from the synthesized cell
area, not from the estimate.


Floorplan
=========

Lane outline
------------

A lane is a 1.5:1 rectangle at 52% utilization, counting cells and macros. Its
macros take, by the kit's datasheets:

============================================  ====================  ============
Macro                                         Height x width (um)   Area (um2)
============================================  ====================  ============
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (x 2)     118.78 x 784.48       93,180.5
``RM_IHPSG13_1P_64x64_c2_bm_bist`` (x 2)      64.36 x 784.48        50,489.1
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (x 3,     136.97 x 702.83       96,266.6
top)
============================================  ====================  ============

The lane's macros total 287,339 um2. With a cell area A (um2), the lane's core
area is (A + 287,339) / 0.52 and its width is the square root of 1.5 times
that. The plan's 300,000 um2 of cells gave about 1,302 x 868 um. The lane's
synthesis at 12 ingress entries has 10,175 cells besides its macros (run of
release 1.0) and 3,472 flops in 238,400 um2 (lane trial placement),
and the scan flops that replace the
flops add 51,090 um2, so A is 289,490 um2 and the core needs 1,109,300 um2.
We round it to whole rows (3.78 um) and sites (0.48 um): 228 rows by 2,693
sites, a core of 1,292.64 x 861.84 um at 51.8%. A margin of one row and eight
sites on each side makes the lane's outline, and its abstract, 1,300.32 x
869.40 um.

Inside the lane (drawn for ``u_lane0``, spine edge south), the four macros are
stacked against the north edge and centred east to west, which leaves about
254 um of logic on either side. They form two facing pairs, each with a logic
channel between its pin edges: the rule ways above a channel of 20 rows
(75.6 um) and the descriptor and state memories below them with a channel of
48 rows (181.44 um). The pass pipeline gathers in the second channel, whose
mouths were crowded at 20 rows (measured, lane trial placement). The backs of
the two pairs are two rows apart. The stack is 118.78 + 75.60 + 118.78 + 7.56
+ 64.36 + 181.44 + 64.36 = 630.88 um high, which leaves 231 um between the
state memory and the spine edge. The read registers of each macro are kept
in a band of eight rows along its pin edge.

Every lane port sits on the spine edge, on Metal3 and Metal4, and the ports
are spread along the whole edge in groups that follow the data flow through
the top. In the lane's own frame they run west to east as follows.

====================================  ==========================================
Group                                 Span of the spine edge, from the west end
====================================  ==========================================
configuration (``cfg_*``)             0 to 22%
descriptors (``desc_*``)              22 to 47%
``clk`` and ``rst_n``                 47 to 53%
actions (``act_*``)                   53 to 72%
BIST (``bist_*``)                     72 to 85%
``test_mode`` and ``scan_en``         85 to 100%
``scan_in[j]`` and ``scan_out[j]``    40 um at the centre of quarter *j*
====================================  ==========================================

The scan ports sit with the four chain segments, which are strips of the lane
from west to east. The ingress queue, ring, scheduler and result logic sit
along the spine edge, and the pass pipeline's logic fills the area between.


Die
---

The lanes sit two by two around a horizontal spine: ``u_lane0`` north-west
(R0), ``u_lane1`` north-east (MY), ``u_lane2`` south-west (MX) and
``u_lane3`` south-east (R180). All lane ports are on the lane's spine edge,
so the mirrored copies face the spine too. Configuration ports then sit at
the outer end of each lane and test ports at the end next to the channel.

Every edge of a lane and of the spine falls on a whole site or row, so the
sizes below are those of the floorplan script with the current lane.

==========================  =============================================  ============
Size                        Derivation                                     Value
==========================  =============================================  ============
die width                   2 x 1,300.32 + 40 (channel) + 2 x 20, each     2,681.28 um
                            column on whole sites
die height                  2 x 869.40 + 560 (spine) + 2 x 20, on whole    2,344.70 um
                            rows
die area                                                                   6.29 mm2
channel between columns     plain, routing and top straps only, 40 um      40.32 um
                            required; the east column on whole sites
west and east margins       20 um on whole sites                           20.16 um
south margin                20 um on whole rows                            22.68 um
north margin                20 um                                          20.00 um
==========================  =============================================  ============

The channel misses the required 40 um by 0.32 um. On whole sites it is
either 40.32 or 39.84 um, and with either column moved to give 39.84 um the
top no longer closed (record *Channel between the lane columns*). It is listed
as open.

The top trial placement ran with the abstract of an earlier lane run (1,277.76
x 854.28 um), and its die is 2,636.16 x 2,231.30 um (measured, top trial
placement). The figures below are given for the current lane.

**Spine.** The spine is 563.22 um (149 rows) high and spans the 2,641 um between
the side margins. It holds the three two-port macros in one row (each 702.83
um wide and 136.97 um high) with their pins facing south: the counters at the
west end, the token levels in the middle and the policer configuration at the
east end, 10 um in from the margins. The row leaves a strip of 63 um between
itself and the north lanes and a logic band of 363 um below it, and two gaps
of about 256 um between the macros, at about one third and two thirds of the
die width. The update pipeline lies along the macro pins in the band, with
the arbiter, the lanes' input buffers and result FIFOs, AHB, TAP and BIST.
Each bus stage is held to one gap of the row, over the spine's full height,
and other cells may share it.

The macro row blocks Metal1 to Metal4 over 2,108 of the spine's 2,641 um. The
ports of the north lanes face it across the 63-um strip, which carries their
nets east and west to the gaps, where they reach the band. The ports of the
south lanes face the band directly.

**Spine height.** The plan made the spine 350 um high, enough for the frame
bus alone, which needs 528 horizontal tracks along the whole spine. But the
update pipeline's words run along the 2,108-um macro row, and the lanes' port
nets run along the spine from each lane's groups to the logic that serves
them, and all three share the same horizontal tracks. A trial route of the
placed top at several spine heights gave the following overflow (measured,
top trial placement).

==============  =====================================================
Spine height    Trial route
==============  =====================================================
350 um          44,350 tracks over capacity, 115% at the worst
400 um          13,773 tracks over
420 um          10,088 tracks over
450 um          about 1,750 tracks over
480 um          177 to 444 tracks over, from run to run
500 um          291 tracks over
==============  =====================================================

The trial route does not close below 450 um, and 500 um gained nothing over
480 there, so the spine was first made 480 um high. But the routed top at 480
um did not close: the router left 40 to 500 violations, most of them on
Metal5 over the macro row, where over a quarter of the bus was pinned. With
the whole bus pinned below the row and the spine at 480 um, the global route
of the routed top's flow had 10,307 horizontal tracks over its adjusted
capacity in the spine; at 560 um it had 740, and the spine is now 560 um
(563.22 um on whole rows) high. At that height the horizontal tracks over a
memory column of the spine are these.

=============================  ======================================  ========
Where                          Tracks (0.42 um pitch)                  Count
=============================  ======================================  ========
over the macro row, Metal5     136.97 / 0.42, less about 57 under the  269
                               top's Metal5 straps
north strip, Metal3 and        2 x 63.37 / 0.42                        300
Metal5
logic band, Metal3 and         2 x 362.88 / 0.42                       1,728
Metal5
total horizontal                                                       2,297
=============================  ======================================  ========

The bus takes 31% of the logic band's tracks, against 41% of all 1,283
tracks of a 350-um spine, and the rest carries the pipeline and the lanes'
port nets. In the
gaps of the row, Metal3 and Metal5 give 2,286 horizontal tracks over the
spine's full height. The bus pins sit on the west and east edges, bit *i* of
``bus_in`` facing bit *i* of ``bus_out``, alternating between Metal3 and
Metal5 and spread evenly over the logic band up to 20 um below the macro row,
so that the whole bus runs in the logic band and the Metal5 tracks over the
macros are left to the other nets. With the pins spread over the spine's
full height, those at the macro row's height on Metal5 alone, the router
could not close the routed top: most of the violations it left were on
Metal5 at that height.

**TopMetal1 crossings.** Signals between the north and south die edges and
the spine cross the lanes on TopMetal1 (vertical, 3.28 um pitch), between the
lanes' own TopMetal1 straps. A lane is 396 tracks wide. Its twelve straps (10
um each) with the 2 um that pins keep clear on either side block about 60,
which leaves about 336 per lane and 672 per row of two lanes.

=============================================================  =======  ==========
Crossing                                                       Signals  Share
=============================================================  =======  ==========
north row: descriptors of all four lanes (4 x 66)              264      39% of 672
south row: results (136), AHB-Lite (92), TAP (6), ``clk`` and  270      40% of 672
``rst_n`` (2), test (34)
=============================================================  =======  ==========

The descriptor pins of lanes 0 and 2 sit on the north edge over lane 0, and
those of lanes 1 and 3 over lane 1, so each descriptor wire runs almost
straight down to the spine and then along it to its lane's descriptor group,
crossing the spine for lanes 2 and 3. On the south edge the result and
``scan_out`` pins of lanes 0 and 2 sit over lane 2 and those of lanes 1 and 3
over lane 3, and the clock, reset, AHB-Lite, TAP and test input pins sit in
the middle 1,000 um of the edge.

**Layers.** Lanes route Metal1 to Metal5, with their grid on Metal5 and
TopMetal1 and their supply pins on TopMetal1. The top routes up to TopMetal1
and uses TopMetal2 for power.


Power
=====

Grid
----

A lane has Metal1 rails, joined by via stacks to TopMetal1 straps that run the
full lane height, six per rail, 10 um wide (60 um per rail). Metal5 straps
cross the whole lane, over the macros too, and join the TopMetal1 straps to
the macros' Metal4 supply pins. The lane's TopMetal1 straps are its supply
pins.

The top has TopMetal2 straps across the die, east to west, joined to every
lane's TopMetal1 straps where they cross, with wider straps (20 um) along the
north and south edges. It has its own TopMetal1 straps in the channel, the
margins and the spine, and Metal5 straps over the spine macros. Each rail is
fed at six TopMetal2 taps, three on the north edge and three on the south
edge, at one sixth, one half and five sixths of the die width.

TopMetal2 runs east to west, so all current from the taps to the spine and
the lanes flows north to south on TopMetal1. The top owns only about 32 um of
TopMetal1 per rail, in the channel and the margins. The lanes' TopMetal1
straps are therefore the vertical supply path, and the top's IR analysis must
carry current through them. Whether it does is checked at the first grid, and
if it does not, the top adds straps of its own and the finding is recorded.


Static IR drop
--------------

The limit is 2% per rail at 1.25 times the peak workload. Drop is linear in
current, so at the peak workload itself the limit is 1.6%, shared as 0.6%
inside a lane and 1.0% for the top. Percentages below are of 1.08 V, the slow
corner's supply. The peak workload is every lane at full rate on four-pass
64-byte frames with counter and policer updates, and the bus toggling at 50%.

We estimate its power from the macros' energy per access at the slow corner
(58.31 pJ for 256x64, 47.04 pJ for 64x64, 30.36 pJ per port access for the
two-port macros), 25 fJ per flop and cycle for the clock, and 1.2 fJ per cell
and cycle for other logic. Flop and cell counts are those of synthesis
(measured, lane trial placement and top trial placement), before placement
adds its buffers, and the power itself is an estimate.

=====================================================  ===================================  ========
Load                                                   Activity                             Power
=====================================================  ===================================  ========
lane rule ways                                         0.5 reads per cycle each             7.8 mW
lane descriptor memory                                 0.875 accesses per cycle             5.5 mW
lane state memory                                      1 access per cycle                   6.3 mW
lane clock (3,472 flops)                               every cycle                          11.6 mW
lane logic (10,179 cells)                              15% toggle                           1.6 mW
**one lane**                                                                                **32.8 mW**
top two-port macros                                    2.75 port accesses per cycle         11.1 mW
bus stage clock (1,056 flops, never gated)             every cycle                          3.5 mW
bus wires and flops (3 x 900 um per bit, 200 fF)       50% toggle                           13.4 mW
top clock and logic (2,194 other flops, 9,743 cells)                                        8.9 mW
**top**                                                                                     **36.9 mW**
**block**                                              4 lanes and the top                  **168 mW**
=====================================================  ===================================  ========

By symmetry the north taps feed the north lanes and half the spine: 84.1 mW,
or 77.8 mA per rail, of which 60.7 mA is drawn along the lanes' height and 17.1
mA in the spine.

**Top.** The vertical path from the north edge strap to the spine has 2 x 60
um of lane straps plus the top's 32 um, 152 um of TopMetal1 at 0.021 ohm per
square, or 0.121 ohm over a lane's height. With the lanes' current spread over
their height and the spine's beyond it, the drop is
1.38e-4 ohm/um x (17.1 mA x 869.4 um + 60.7 mA x 869.4 um / 2), plus 0.2 mV
in the margin, 5.9 mV. Along the 20-um edge strap, each tap feeds 447 um each
way, which adds 13.0 mA x 7.25e-4 ohm/um x 447 um / 2 = 2.1 mV. In the spine
the current runs a further 240 um, to the spine's middle, on the spine's own
TopMetal1 (in line with every lane strap, with pairs between them), which
adds about 0.1 mV. The top's drop is then about 8.1 mV, 0.75% against its
1.0%. With the top's 32 um alone, as first planned, the vertical path would
drop 27 mV (2.5%). This hand estimate is for the current lane and a
480-um spine; at 560 um the spine's part grows by about 0.02 mV.

**Lane.** The lane's own analysis is fed only where the top's TopMetal2
straps cross the lane's TopMetal1 straps of the same net, so the drop along
its straps is counted in its share. Along a TopMetal1 strap between crossings
it is 0.01 mV, along a Metal1 rail between straps 218 um apart 0.16 mV, and
through the via stack from rail to strap 0.14 mV. With the macros' feeds and
local peaks of three times the average we expect about 1 mV, 0.1% against the
lane's 0.6%.

The feed points follow from the top's grid as built. Its 21 TopMetal2 pairs
span the core height (2,324.70 - 22.68 = 2,302.02 um with the 560-um spine).
Their pitch is (2,302.02 - 2 x 20 - 5) / 20 = 112.851 um, rounded down to
112.85 um, and the outermost VDD straps are at 32.68 and 2,289.68 um. Each of
the lane's six straps per rail then meets eight straps of its own net, 48
points per rail. The heights depend on where the lane sits. A north lane (R0,
MY), whose south edge is at 1,455.30 um, meets VDD at 44.43 um and VSS at
69.43 um above that edge. A south lane (MX, R180) meets VDD at 69.45 um and
VSS at 44.45 um in its own frame. Each row repeats every 112.85 um. The lane's
sign-off takes one set, and we take the south lanes' because it gives the
slightly higher drop on both rails (on VSS, the worse rail, 0.2640% against
0.2639%). ``make lane-feed`` computes the crossings from the top's floorplan
DEF and the lane's abstract and writes them into the lane's sign-off
configurations. ``make lane-feed-check``, which ``make signoff`` runs, fails
when the committed points no longer match the top, for example after a change
of the spine or of the TopMetal2 pitch.

The IR runs of both levels use the activity of the testbench's workload run,
and the top's run is fed at its six taps per rail. In the run of release 1.0
(``a3a9776``) sign-off computed 22.79 mW for each lane and 136.9 mW for the
block at the typical corner, the lanes included, against the 32.8 mW and
168 mW estimated above at the slow corner. The drops were 0.19% (VDD) and
0.23% (VSS) in the lane, against its 0.6%, and 0.168% and 0.165% at the top,
against its 1.0% and well under the 0.75% of the hand estimate.

The estimate above counts at 133 MHz. Energy per cycle does not change with
the clock, so at 150 MHz the same loads take 12.5% more, about 37 mW for a
lane and 189 mW for the block. The release run of 2.0.1 computed 26.83 mW
for each lane and 160.5 mW for the block at the typical corner (2.0: 26.58 mW
and 158.5 mW; 1.1: 24.27 mW and 144.6 mW at 133 MHz), and drops of 0.293% in
the lane, fed at the points above, and 0.208% at the top, on the worse rail
of each.


Hold buffers
============

The requirements keep hold buffers under 10% of cell area. The macro inputs
need about 0.41 ns of hold at the fast corner (data, 0.34 ns for address),
against about 0.15 ns of clock-to-output from the driving flop and 50 ps of
uncertainty, so each needs about 0.3 ns of delay, one to two
``sg13g2_dlygate4sd3_1`` (16.3 um2). The bit-mask pins are tied high and need
none.

=======================================  ======================================  ===========  ==========
Where                                    Endpoints                               Cells        Share
=======================================  ======================================  ===========  ==========
lane macro inputs                        298 functional pins, about 84 BIST      about 570    3.1%
                                         nets shared by the four macros
lane scan hops and input registers       about 5% of flops, a few inputs         about 170    0.9%
**lane**                                                                                      **4%**
top macro inputs                         258 functional pins, about 100 BIST     about 540    4.2%
                                         nets shared by the three macros
top scan hops and lane boundary          at 0.25 ns boundary skew                about 300    2%
**top**                                                                                       **6%**
=======================================  ======================================  ===========  ==========

Shares are of 300,000 um2 per lane and 210,000 um2 in the top, with 1.5 cells
per macro endpoint. If the lane and top trees were 0.8 ns apart, as far as the
requirements allow, every boundary net in the late direction would need about
three delay cells, some 24,000 um2 in the top (11% of its cells). That is why
we balance the trees to 0.25 ns. After the router's repair the run of release 1.0
(``a3a9776``) measured hold buffers of 2.79% of cell area in the lane and
1.75% in the top, with 0.046 ns (slow) and 0.028 ns (fast) of skew between
lane and top registers.


Hazards settled
===============

Requests meet on one resource in the places below. The outcome seen at the
ports is in the interface document (Where requests meet). The mechanism is
as follows.

* Two lanes on one counter or policer, a configuration access and an update
  on one entry, and a refill and an update on one policer all take effect in
  grant order, because the arbiter grants one operation per cycle and U3
  forwards the newest of the last three results.
* A rule write and a pass on the same bucket cannot mix, because the entry is
  written in one memory write on an even edge and the pass reads on an odd
  one.
* A pass profile write gives a pass the old or new byte selects, because C2
  reads the whole register in one cycle. The pass count is fixed at
  allocation.
* AHB access during core reset, the post-reset clear or after BIST start gets
  ERROR by class, and the clear is never overwritten by an early write.
* BIST start during traffic waits only for passes and updates in flight, at
  most 13 cycles, and queued results are dropped.
* The descriptor memory's odd edge serves the final write first, then the
  retire read and the ingress write in turn. The final write cannot wait,
  because its pass is already in the pipeline.
* The same-tag spacing of 10 cycles and the masked pick keep a tag's state
  read after its own state write.

The review table of these cases, with the tests that cover them, is in the
*gahnite-acl design review*.

Spare cells and changes in metal
================================

Once the chip's base layers are made, a fix to this block is affordable only
in metal. Both levels therefore carry groups of spare standard cells, and the
IDCODE version is set by tie cells (see IDCODE version), so that a small logic
change or a new revision number needs new metal masks alone.

Group mix
---------

A group is two abutted rows of cells. The mix is what a fix of a few dozen
gates needs anywhere in the design: every basic gate once, inverters and
buffers in two drives, a register, delay cells for hold and a diode for an
antenna on the new wires.

=========================  =========  ==================================================
Cell                       Per group  Use
=========================  =========  ==================================================
``sg13g2_sdfrbp_1``        1          a new register, scanned and with its reset
``sg13g2_mux2_1``          1          a select
``sg13g2_xor2_1``          1          a compare or a parity bit
``sg13g2_a21oi_1``         1          AND-OR logic, an enable
``sg13g2_o21ai_1``         1          OR-AND logic
``sg13g2_nand2_1``         1          two-input logic
``sg13g2_nor2_1``          1          two-input logic
``sg13g2_inv_1``           1          an inverted input or output
``sg13g2_inv_4``           1          the same on a long wire
``sg13g2_buf_1``           1          a repeater, a little hold delay
``sg13g2_buf_4``           1          a repeater on a long wire
``sg13g2_dlygate4sd3_1``   2 or 4     hold repair
``sg13g2_antennanp``       1          a diode for a long new wire
``sg13g2_tielo``           2          constant 0 for the inputs
``sg13g2_tiehi``           1 or 2     constant 1 for the inputs and the flop's reset
=========================  =========  ==================================================

A group of 17 cells takes 232.3 um2 and is 33.6 um wide. Groups near the
SRAM pin channels in the lane, and within 80 um of the spine's north or south
edge in the top, where the lanes' pins are, get four delay cells and a
second tie-high cell (20 cells, 272.2 um2), because hold repair into the SRAM
inputs and across the lane boundary takes the most delay.

Every logic input of a spare is tied to a constant through a tie cell of its
own group, so a change in metal can free any input by cutting one short wire.
The kit holds nets to a fanout of 8, so each tie cell drives at most eight
inputs: ``spare_<g>_low_0`` the flop's D, the mux, the XOR and two AOI21
inputs; ``spare_<g>_low_1`` the third AOI21 input, the OAI21, the inverters
and buffers; ``spare_<g>_high_0`` the NAND2, the NOR2, the flop's RESET_B
and the first two delay cells; ``spare_<g>_high_1`` the other two. Outputs
are left open, and so is the diode's pin.

The spare flop is an ordinary sink of the core clock tree and sits in a scan
chain, with D tied low and RESET_B tied high. A flop with its clock tied off
could only be joined to a leaf of the tree in metal as a ninth sink, over
the fanout limit, and a flop outside the chains would leave the register it
becomes unscanned. The chains' balance counts the spare flops.

Placement
---------

The spares are placed by ``flow/common/spares.tcl`` after the first global
placement, ahead of stitching and the clock tree, with names that every
script finds (``spare_<group>_<kind>``). Grid points lie on lines at most
160 um apart, at most 190 um apart along a line, and every other line is
offset by half a pitch with a point at each end. That puts every point of
the rows within about 101 um of a grid point, since the circumradius of the
triangle between neighbouring points is (a^2/4 + h^2) / 2h for a spacing a
along a line and h between lines (184.6 and 143.7 um in the lane). Each
group goes to the place of least overlap with the placed cells within 80 um
of its point, clear of macros and of other groups. A point gets a group only
where that group would be the first within 100 um of at least 50 placed
cells, so empty rows, and points that a macro pushes next to a neighbouring
group, get none.

In the lane the grid's groups keep out of the read-register bands and out of
the rule ways' channel, whose four rows between the bands hold the rule write
staging. The descriptor and state channel, 48 rows high, takes groups
between its bands, beside the pass pipeline. The rule ways' channel fills up
only after the first placement, when the staging logic overflows its rows
and spills out of the east mouth towards the scheduler, and repair adds
buffers in both places. The grid counts the cells placed at its own step, so it
finds too few there. After the grid, ``spare_place_points`` therefore gives
that channel a line of groups of its own, at most 190 um apart, in the two
rows at the top edge of rule1's read band. The placer leaves those rows
empty, because neither the read registers nor the staging logic take the
row across the band's edge, and the read registers keep to the rows nearer
their pins. So the line stays out of the staging rows, where groups had cost
the rule write staging 0.28 ns of setup. Each mouth gets a group too, unless
one already stands within 80 um of it. In release 2.0's layout that is five
groups along the channel and one at the east mouth, all with four delay
cells, while a grid group already stands at the west mouth.

In the top the reset synchronizer's small region is kept clear, and the
strip between the memory row and the spine's north edge still gets no
group. In the trial that set this rule, a group there pushed the north
lanes' port buffers aside and kept the route over lane 0 from closing.
Since then the flow places the first cell of every north input itself, in
the strip's top two rows, so that reason may no longer hold. A group in the
strip has not been tried since, and covering the strip would take about six
groups, about 0.5% more of the top's cell area.

Spares are fixed and closed to repair, the flops once the tree is built.
The final stage of each level checks every spare (master, fixed, inputs on
its group's tie nets, outputs open, the flop on the clock, the scan enable
and a chain) and traces the scan chains again.

Hold that one group can repair
------------------------------

At the fast corner one ``sg13g2_dlygate4sd3_1`` delays 0.24 to 0.30 ns (the
kit's Liberty at 1 to 23 fF and 19 to 97 ps of input slew), and the buffers
add 0.04 to 0.08 ns each. So a group repairs about 0.5 ns of hold on one
path with its two delay cells, and about 1.1 ns with four, for example one
SRAM input that is 0.3 ns short and another that is 0.7 ns short. Each delay
cell costs 0.54 to 0.71 ns at the slow corner, so a path with less setup
slack than that takes buffers instead.


RTL freeze
==========

The RTL of both levels (``rtl/`` and the reference model in ``model/``) is
frozen at commit ``89349aa``, the change of the lanes' input buffers that
the routed top's setup report called for. Both levels were built to GDS from
that RTL. A later change to it needs a reason from a sign-off report, a
design review case or a failing test, which its commit message names.

Changes after the freeze:

=====================================================  ==========================================
Change                                                 Reason
=====================================================  ==========================================
TAP: output ``tdo_en``; the instruction and the BIST   design review, later review of the TAP
start load on the falling edge of ``tck`` in           (IEEE 1149.1 loads parallel outputs on
Update-IR and Update-DR                                that edge, and the chip needs an enable
                                                       for its TDO pad); DR-T1 for the start's
                                                       ``trst_n`` window
Lane scheduler: assertions ``no_issue_in_flight`` and  design review DR-5 (no tag issues while it
``update_after_issue``                                 has a pass in flight); synthesis leaves
                                                       assertions out, and the lane's netlist is
                                                       unchanged
Result queues: the ring's three words are declared     sign-off report, rtl check: it read the
``[28:0]`` and hold action bits 31 to 3; the logic     ring words of ``[31:3]`` as a memory
is unchanged                                           numbered from 0 and paired every bit three
                                                       places off with the netlist's flops
TAP: the IDCODE version [31:28] comes from four        release 1.1: once the base layers are
``acl_metal_tie`` pairs (``u_tap.u_version0`` to       made, only a change in metal is
``u_tap.u_version3``), ``IDCODE_VERSION`` = 2, and     affordable, and two revisions must not
bits [27:0] from ``IDCODE_FIXED``                      read the same IDCODE. Release 1.0 folded
                                                       its version into the logic. Design review
                                                       DR-E6 for a tie cell of each value beside
                                                       every bit
TAP and ID register: part number 0xAC15 in             release 2.0: a new base at 150 MHz, and
``IDCODE_FIXED`` and ``IDCODE_VERSION`` = 1, so the    version 3 of part 0xAC10 is what a metal
IDCODE reads 0x1AC1_5001, and ``ID_VALUE`` =           revision of 1.1 reads, so a tester picking
0x0AC1_5100, with the reference model's values         6.666 ns patterns by IDCODE would run them
                                                       on a 1.1 part. Design review DR-S4
Lane configuration port: the assertion on a request    failing test, the lane configuration
checks only the request's own state                    test (``make signoff-lane-cfg``): a
(``rule_pending``, ``rule_active``,                    legal request during the post-reset clear
``rule_read_data``, ``rule_read_captured``,            fired it, since ``busy`` also holds the
``request``), not ``busy``, which keeps the clear's    clear's rule writes. Synthesis leaves
writes for ``bist_quiet``                              assertions out, and the lane's netlist is
                                                       unchanged
=====================================================  ==========================================
