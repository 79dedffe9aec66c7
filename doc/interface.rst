=====================
gahnite-acl interface
=====================

gahnite-acl (``acl_top``) classifies the frames of four port groups. Port group
*i* offers 64-bit key descriptors on ``desc{i}_*`` and gets back one 32-bit
action per descriptor on ``res{i}_*``, in the order in which its descriptors
were accepted. Software sets up profiles, rules, counters and policers over
AHB-Lite. The tester starts the memory BIST and reads its result over the TAP
(or over AHB-Lite), and shifts the sixteen scan chains. The 528-bit frame bus
passes through the block from west to east, two cycles late.

This document gives everything that can be seen at the ports and registers of
``acl_top``, and the ports of the lane partition ``acl_lane`` for those who
integrate or verify a lane alone. The architecture behind it is in the
*gahnite-acl specification*.

Throughout, a transfer on a valid/ready pair happens at a rising edge of
``clk`` at which both are 1. An input budget is the latest time after the
launching clock edge at which the input settles at the pin. An output budget is
the time before the next clock edge that the receiver needs, so the output
must have settled that long before the edge. Every input may change right
after a clock edge, and every output may change right after one (0 ns minimum
in both directions).


Clocks
======

=========  ==================  =============  =========================================
Clock      Function, capture,  Scan shift     Domain
           BIST and TAP modes
=========  ==================  =============  =========================================
``clk``    6.666 ns (150 MHz)  40 ns          lanes, update pipeline, frame bus, BIST
``hclk``   10 ns (100 MHz)     40 ns          AHB-Lite slave
``tck``    50 ns (20 MHz)      50 ns          TAP controller and its data registers
=========  ==================  =============  =========================================

Release 2.0 runs ``clk`` at 150 MHz. Releases 1.0 and 1.1 ran it at 7.5 ns
(133.3 MHz), and every other period and every port budget below is the same
in nanoseconds as in those releases.

The three clocks are asynchronous to each other. Each clock may also run
slower than its table value, with ``tck`` still below half the ``clk``
frequency. That limit holds because the TAP's BIST start is a one-``tck``
pulse that the core samples with ``clk``.


Resets
======

Each clock domain has its own active-low reset. Each is asserted
asynchronously and may be asserted alone, in any state and in any cycle of a
transfer.

===========  ========  ===============================================  ========================================  =======
Reset        Domain    Release                                          Minimum low time                          Budget
===========  ========  ===============================================  ========================================  =======
``rst_n``    ``clk``   any time, synchronized in the block (two flops)  16 ``clk`` cycles and 6 ``hclk`` cycles   3.75 ns
``hresetn``  ``hclk``  in step with ``hclk``, as AMBA requires          6 ``hclk`` cycles and 4 ``clk`` cycles    5.0 ns
``trst_n``   ``tck``   with TMS held at 1, as IEEE 1149.1 requires      2 ``tck`` cycles                          20 ns
===========  ========  ===============================================  ========================================  =======

``clk`` and ``rst_n`` enter on the south edge. In test mode ``rst_n``
bypasses the synchronizer and reaches the core registers directly, so it must
stay high through every capture at the functional periods (see Scan and test
ports).

These lengths hold margin over what the logic itself needs (*gahnite-acl
specification*, Resets), and a testbench applies them as given.

The clocks named in the Minimum low time column must be running while the
reset is low. ``trst_n`` puts the TAP into Test-Logic-Reset at once, also while
``tck`` is stopped, as IEEE 1149.1 requires. The TAP can also be reset without
``trst_n`` by five ``tck`` cycles with TMS at 1. In test mode (``test_mode`` =
1) the core reset bypasses its synchronizer and acts directly.

What each reset does alone, as seen at the ports:

===================  =========================================  =====================================  ==================================
Port or register     ``rst_n`` alone                            ``hresetn`` alone                      ``trst_n`` alone
===================  =========================================  =====================================  ==================================
``desc{i}_ready``    0 from assertion until the post-reset      unchanged                              unchanged
                     clear ends, at least 512 ``clk`` cycles
                     after release
``res{i}_valid``     0 from assertion, and results and          unchanged                              unchanged
                     descriptors in flight are lost
``bus_out``          unchanged (the bus stages have no reset)   unchanged                              unchanged
AHB-Lite             ID and STATUS answer, every other access   ``hreadyout`` = 1, ``hresp`` = OKAY,   unchanged
                     gets ERROR (see Access classes)            an open transfer is abandoned
TAP                  unchanged, BIST_STATUS reads 0             unchanged                              Test-Logic-Reset, IR = IDCODE,
                                                                                                       ``tdo`` = 0, ``tdo_en`` = 0
Core registers       CTRL = 0, BIST_STATUS = 0, BIST may be     unchanged                              unchanged, a running BIST goes on
                     started again
Memories             rule tables, counters, token levels and    unchanged                              unchanged
                     policer configuration read 0 after the
                     clear, PROFILE and PASSPROF = 0
===================  =========================================  =====================================  ==================================

A core reset during BIST ends the BIST at once, and its report is lost.

An AHB-Lite transfer that is open when ``hresetn`` is asserted is abandoned
without a response. A write in it takes effect once or not at all, and never
in part. A core reset during an open transfer ends it with ERROR, or with OKAY
if the core had already answered, and in both cases what the transfer wrote is
then reset or cleared. Neither reset makes the other side replay an earlier
transfer or start one that no master issued.

The first transfer after a reset is served normally:

* After ``hresetn`` the slave takes the address phase of a NONSEQ transfer in
  the first ``hclk`` cycle. ID and STATUS give correct data in that transfer.
* After ``trst_n`` the TAP is in Test-Logic-Reset with IDCODE selected, so the
  first Capture-DR returns the IDCODE.
* After ``rst_n`` the descriptor ports stay not ready until the clear has
  ended, and memory accesses get ERROR until then (STATUS.initialized = 0).


Descriptor ports
================

There are four descriptor ports, ``i`` = 0 to 3, all on the north edge.

======================  =========  =====  =======  ======
Port                    Direction  Width  Clock    Budget
======================  =========  =====  =======  ======
``desc{i}_valid``       in         1      ``clk``  3.0 ns
``desc{i}_data[63:0]``  in         64     ``clk``  3.0 ns
``desc{i}_ready``       out        1      ``clk``  3.0 ns
======================  =========  =====  =======  ======

``desc{i}_ready`` comes from a flop and never depends on ``desc{i}_valid`` in
the same cycle. The parser may raise and drop ``desc{i}_valid`` as it likes,
and data is taken only at a transfer. ``desc{i}_ready`` stays 1 until the
lane's 12-entry ingress queue and its 64 tags are full. Behind a stalled result
port a lane therefore takes 82 descriptors: 64 tags, 12 in its queue, 2 in the
top's input buffer and 4 in its result FIFO. ``desc{i}_ready`` is 0 during a
core reset and the post-reset clear, and after a BIST start until the next
core reset. The last edge at which a descriptor can still transfer after a
BIST start is given under BIST.

Each accepted descriptor gives exactly one result on ``res{i}_*``, and results
leave in the order in which the descriptors were accepted. Ports do not wait
for each other, and there is no order between them.

=========  =======  ==========================================================
Bits       Field    Meaning
=========  =======  ==========================================================
[63:60]    profile  profile number, 0 to 15
[59:46]    length   frame length in bytes, every value accepted and counted
                    as given (0 counts 0)
[45:0]     key      key material, free for the parser
=========  =======  ==========================================================

For key selection the descriptor is read as eight bytes. Byte *n* is
``desc_data[8n+7:8n]``, so bytes 6 and 7 also hold length and profile bits and
can be selected like any other.


Result ports
============

There are four result ports, ``i`` = 0 to 3, all on the south edge.

=======================  =========  =====  =======  ======
Port                     Direction  Width  Clock    Budget
=======================  =========  =====  =======  ======
``res{i}_valid``         out        1      ``clk``  3.4 ns
``res{i}_action[31:0]``  out        32     ``clk``  3.4 ns
``res{i}_ready``         in         1      ``clk``  3.4 ns
=======================  =========  =====  =======  ======

Once ``res{i}_valid`` is 1, it and ``res{i}_action`` hold until the transfer.
``res{i}_ready`` is sampled at the clock edge itself, so a port held at 1 takes
one result per cycle. A port may hold ``res{i}_ready`` at 0 for as long as it
likes. Its lane then stops and ``desc{i}_ready`` falls when that lane is full,
while the other three lanes keep their full rate. ``res{i}_valid`` is 0 during
a core reset and after a BIST start until the next core reset, and the results
that were waiting are lost. The last edge at which a result can still transfer
after a BIST start is given under BIST.

=======  ===============  ======================================================
Bits     Field            Meaning
=======  ===============  ======================================================
[31]     police_red       policer enabled and the frame did not conform
[30]     hit              some pass hit a rule
[29]     drop             OR of the drop bits of all hits
[28:25]  queue            queue of the last hit that set one, else 0
[24:17]  counter index    counter of the last hit that enabled one, else 0
[16]     counter enable   some hit enabled a counter
[15:8]   policer index    policer of the last hit that enabled one, else 0
[7]      policer enable   some hit enabled a policer
[6:4]    passes           number of passes executed, minus 1
[3]      early exit       a final hit ended the passes before the pass count
[2:0]    zero             always 0
=======  ===============  ======================================================


Classification
==============

The action follows from the descriptor and the configuration as below. The
rule, profile and policer formats are in the register tables further down.

1. The descriptor's profile *p* gives the pass count ``PROFILE[p].count + 1``
   and, for each pass *k*, a pass profile number ``PROFILE[p].pass[k]``. The
   pass count is read once, when the descriptor enters classification.
2. Pass *k* builds a 40-bit key from its pass profile *q*. Key byte *j*
   (``key[8j+7:8j]``, *j* = 0 to 4) is descriptor byte ``PASSPROF[q].select[j]``
   if ``PASSPROF[q].enable[j]`` is 1, and 0 otherwise. The pass profile is read
   when the pass runs.
3. The bucket is the XOR of the five key bytes. Both ways of the lane's rule
   table are read at that bucket.
4. Way *w* hits when its entry is valid, its pass number equals *k*, and its
   stored key equals ``key[39:8]``. If both ways hit, the higher priority wins,
   and way 0 wins a tie.
5. A hit merges the winner's fragment into the action: hit is set, drop is
   ORed in, and the counter, policer and queue fields are replaced when the
   fragment enables them (an enable of 0 leaves the field as it was). Passes
   run in order 0, 1, 2 and so on.
6. Passes end after the pass count, or after a pass whose winning hit has the
   final flag. Early exit is 1 only if that happens before the last pass.
7. The top then applies the counter and the policer. With counter enable,
   ``COUNTER[index]`` grows by the length, wrapping at 2^32. With policer
   enable, the frame conforms if ``TOKEN[index]`` is at least the length. A
   conforming frame takes the length off the token level, and a non-conforming
   one leaves it unchanged and gets police_red. Without policer enable,
   police_red is 0.

Every action goes through the top's update step, also with both enables at 0,
so results stay in order.

While refills are enabled (``CTRL.refill`` = 1), the top refills one policer
every 16 ``clk`` cycles, in the order 0, 1, ..., 255, 0, and so on, so each
policer is refilled every 4,096 cycles (27.3 us at 150 MHz). A refill sets
the level to the smaller of level + refill amount and the burst limit. A
level above the burst limit (written by software) therefore drops to the
limit at its next refill. A policer's rate is its refill amount per 4,096
cycles, so one amount gives a 12.5% higher rate at 150 MHz than at the
133.3 MHz of releases 1.0 and 1.1 (30.7 us between refills). Refills start
once the top's 256-cycle clear of its three memories has ended, before the
lanes' clear ends, and they stop at BIST start. The order restarts at policer 0
after every core reset, and a refill enable that is turned off and on again
goes on where it stopped.


Frame bus
=========

==================  =========  =====  =======  =====  =======
Port                Direction  Width  Clock    Edge   Budget
==================  =========  =====  =======  =====  =======
``bus_in[527:0]``   in         528    ``clk``  west   3.75 ns
``bus_out[527:0]``  out        528    ``clk``  east   3.4 ns
==================  =========  =====  =======  =====  =======

The value sampled on ``bus_in`` at rising edge *n* drives ``bus_out`` after
edge *n* + 1, so the receiver samples it at edge *n* + 2. The delay is exactly
two ``clk`` cycles in every functional state, including core reset, the
post-reset clear and BIST, because the two stages have no reset and no enable.
The bus carries no valid bit. In scan shift its flops are part of the chains.


AHB-Lite
========

==================  =========  =====  ========  ======
Port                Direction  Width  Clock     Budget
==================  =========  =====  ========  ======
``hclk``            in         1
``hresetn``         in         1      ``hclk``  5.0 ns
``hsel``            in         1      ``hclk``  5.0 ns
``haddr[15:0]``     in         16     ``hclk``  5.0 ns
``htrans[1:0]``     in         2      ``hclk``  5.0 ns
``hwrite``          in         1      ``hclk``  5.0 ns
``hsize[2:0]``      in         3      ``hclk``  5.0 ns
``hwdata[31:0]``    in         32     ``hclk``  5.0 ns
``hready``          in         1      ``hclk``  5.0 ns
``hreadyout``       out        1      ``hclk``  5.0 ns
``hrdata[31:0]``    out        32     ``hclk``  5.0 ns
``hresp``           out        1      ``hclk``  5.0 ns
==================  =========  =====  ========  ======

The block is an AHB-Lite slave with a one-bit ``hresp`` (0 OKAY, 1 ERROR).
An address phase is taken at a rising edge of ``hclk`` with ``hsel``,
``hready`` and ``htrans[1]`` all 1 (NONSEQ or SEQ). IDLE and BUSY get a
zero-wait OKAY. ``hwdata`` is taken in the data phase. ``hrdata`` is defined
only in the last cycle of a read with OKAY.

Every access is one aligned 32-bit word. An access with ``hsize`` other than
3'b010 or with ``haddr[1:0]`` other than 0 gets ERROR, and so does an access to
an unmapped address or a write to a read-only register. ERROR is the standard
two-cycle response (``hreadyout`` = 0 with ``hresp`` = 1, then ``hreadyout`` =
1 with ``hresp`` = 1). An access that gets ERROR changes nothing.

ID and STATUS are answered with no wait state. Every other register crosses to
the core domain and back, so its data phase has wait states. Their number is
not fixed and depends on the clock phases and on traffic in the update
pipeline. A testbench must accept any number. The block handles one transfer
at a time, and the next address phase is taken in the cycle in which
``hreadyout`` returns to 1.


Register map
============

Addresses are byte addresses on ``haddr[15:0]``. Every address not listed is
unmapped and gets ERROR.

=================  ===============  ======  ===========  =======================================
Address            Register         Access  Reset        Class
=================  ===============  ======  ===========  =======================================
0x0000             ID               RO      0x0AC1_5100  fabric
0x0004             STATUS           RO                   fabric
0x0008             CTRL             RW      0            core
0x000C             BIST_CTRL        W       reads 0      core
0x0010             BIST_STATUS      RO      0            core
0x1000 to 0x13FC   COUNTER[0:255]   RW      0 (clear)    memory
0x1400 to 0x17FC   TOKEN[0:255]     RW      0 (clear)    memory
0x1800 to 0x1BFC   POLCFG[0:255]    RW      0 (clear)    memory
0x8000 to 0x9FFF   lane 0 window                         memory
0xA000 to 0xBFFF   lane 1 window                         memory
0xC000 to 0xDFFF   lane 2 window                         memory
0xE000 to 0xFFFF   lane 3 window                         memory
=================  ===============  ======  ===========  =======================================

Word *n* of COUNTER, TOKEN and POLCFG is at the base plus 4 *n*. The lane
window of lane *L* starts at 0x8000 + 0x2000 *L* (``haddr[14:13]`` = *L*),
and the offsets below are ``haddr[12:0]``.

==================  ===============  ======  =====
Lane offset         Register         Access  Reset
==================  ===============  ======  =====
0x000 to 0x03C      PROFILE[0:15]    RW      0
0x040 to 0x05C      PASSPROF[0:7]    RW      0
0x080               LANE_STATUS      RO
0x1000 to 0x1FFC    RULE window      RW      0 (clear)
==================  ===============  ======  =====

Other lane offsets are unmapped.

Fields that are not listed read 0 and ignore writes.

**ID** reads 0x0AC1_5100 at all times in release 2.0. Bits [27:12] hold the
part number of the IDCODE and bits [11:0] hold 0x100, so releases 1.0 and 1.1
(part number 0xAC10) read 0x0AC1_0100. A change in metal leaves ID as it is.

**STATUS**

====  ==============  ==========================================================
Bit   Field           Meaning
====  ==============  ==========================================================
[0]   initialized     the core is out of reset and the post-reset clear has
                      ended in the top and in all four lanes
[1]   core in reset   the core is in reset, as the fabric side sees it
[2]   BIST running    same as BIST_STATUS.running
[3]   BIST done       same as BIST_STATUS.done
[4]   BIST fail       same as BIST_STATUS.fail
====  ==============  ==========================================================

STATUS is a synchronized copy of core state, so it lags the core by up to
three ``hclk`` cycles. It is kept through ``hresetn`` and is correct in the
first transfer after it. Bit 0 stays 1 after a BIST start that follows the
clear, and stays 0 if BIST starts during the clear.

**CTRL**: bit [0] is the refill enable.

**BIST_CTRL**: writing 1 to bit [0] starts BIST. The write is ignored, with
OKAY, if BIST has already started since the last core reset. Writing 0 does
nothing. It reads 0.

**BIST_STATUS**

=======  =========  ============================================================
Bits     Field      Meaning
=======  =========  ============================================================
[0]      running    BIST has started and has not finished
[1]      done       BIST has finished, stays 1 until the next core reset
[2]      fail       some macro failed, valid with done
[12:8]   macro      lowest-numbered failing macro, 0 to 18, or 0
[23:16]  address    first failing address of that macro, in test order, or 0
                    if none failed
=======  =========  ============================================================

Macros are numbered 4 *L* + 0 (lane *L* rule way 0), 4 *L* + 1 (rule way 1),
4 *L* + 2 (descriptor memory) and 4 *L* + 3 (state memory) for *L* = 0 to 3,
then 16 (counters), 17 (token levels) and 18 (policer configuration). The
64-word macros report addresses 0 to 63. Fail, macro and address settle 8
``clk`` cycles (53.3 ns) before done rises, so any synchronized copy that shows
done also shows the final fields.

**COUNTER[n]** is the 32-bit byte count of counter *n*. **TOKEN[n]** is the
32-bit token level of policer *n*, in bytes.

**POLCFG[n]**

========  =============  ================================
Bits      Field          Meaning
========  =============  ================================
[15:0]    refill         bytes added at each refill
[31:16]   burst          highest level a refill reaches
========  =============  ================================

**PROFILE[p]**

========  ======  ==========================================================
Bits      Field   Meaning
========  ======  ==========================================================
[2:0]     pass0   pass profile of pass 0
[5:3]     pass1   pass profile of pass 1
...       ...     three bits per pass
[23:21]   pass7   pass profile of pass 7
[26:24]   count   number of passes minus 1 (0 is one pass, 7 is eight)
========  ======  ==========================================================

**PASSPROF[q]**

========  =========  =========================================================
Bits      Field      Meaning
========  =========  =========================================================
[2:0]     select0    descriptor byte for key byte 0 (``key[7:0]``)
[5:3]     select1    descriptor byte for key byte 1
[8:6]     select2    descriptor byte for key byte 2
[11:9]    select3    descriptor byte for key byte 3
[14:12]   select4    descriptor byte for key byte 4 (``key[39:32]``)
[19:15]   enable     bit *j* keeps key byte *j*, a disabled byte is 0
========  =========  =========================================================

With all profiles at their reset value of 0, every descriptor runs one pass
with key 0 (bucket 0).

**LANE_STATUS**: bits [6:0] give the lane's tags in use, 0 to 64. A tag is
taken when its descriptor leaves the ingress queue and is freed when its action
leaves the lane. Results waiting in the top's input buffer and result FIFO are
not counted.

**RULE window**: offset bit [11] selects the way, bits [10:3] the bucket and
bit [2] the word (0 for bits [31:0] of the entry, 1 for bits [63:32]). For
example, the high word of lane 1, way 1, bucket 0x3C is at 0xB9E4.

========  ===========  ========================================================
Bits      Field        Meaning
========  ===========  ========================================================
[63]      valid        entry in use
[62:60]   pass         the pass number that the entry applies to
[59]      final        a hit on this entry ends the descriptor's passes
[58:56]   priority     decides between the two ways when both hit
[55:24]   stored key   compared with ``key[39:8]``
[23:0]    fragment     see below
========  ===========  ========================================================

========  ==============  ======================================================
Bits      Field           Meaning
========  ==============  ======================================================
[23]      counter enable  set the action's counter field
[22:15]   counter index
[14]      policer enable  set the action's policer field
[13:6]    policer index
[5]       drop            ORed into the action's drop bit
[4]       queue valid     set the action's queue field
[3:0]     queue
========  ==============  ======================================================

A write of the low word goes to a staging register of the lane and leaves the
table as it is. A write of the high word writes the whole entry, its high word
with the staging register as the low word, in one memory write. One staging
register serves both ways and all buckets, and it is 0 after a core reset. A
read of either word returns that half of the entry in the table, never the
staging register.


Access classes
==============

Registers fall into three classes, which differ only in when they answer.

=========================================  ==============  =================  =======================
Class                                      Core in reset   Post-reset clear   From BIST start until
                                                                              the next core reset
=========================================  ==============  =================  =======================
fabric: ID, STATUS                         answer          answer             answer
core: CTRL, BIST_CTRL, BIST_STATUS         ERROR           answer             answer
memory: COUNTER, TOKEN, POLCFG, lane       ERROR           ERROR              ERROR
windows
=========================================  ==============  =================  =======================

"Core in reset" here is what STATUS[1] shows. It lasts from the assertion of
``rst_n`` until at most 6 ``clk`` cycles and then 3 ``hclk`` cycles after its
release, also when an AHB-Lite transfer is open at the release (*gahnite-acl
specification*, Resets). Once STATUS[1] reads 0, core registers answer. Once
STATUS[0] reads 1, memory accesses are served, up to BIST start. Near these
changes the outcome of an access may go either way.

During BIST no access waits for the BIST, and none returns a test pattern. A
memory access that is still waiting in the block when BIST starts gets ERROR
with no effect.


Where requests meet
===================

Several requests can reach one entry or one resource at once. The outcome is
as follows, and where it says the order is free, a testbench must accept each
of the listed outcomes.

Two lanes update one counter or policer
   Both updates take effect, in the top's grant order. The order between
   lanes is free. A counter ends at the same value either way, and for a
   policer the verdicts of the two frames follow that one order.

Configuration access and update on one counter, token level or policer
   Both take effect in grant order. A write is applied exactly once, before or
   after each update whose frame is in flight while the access runs. A read
   returns the value after every update granted before it. Updates of frames
   whose descriptors are accepted after the access has completed come after
   it.

Refill and update on one policer
   Both take effect in grant order, and the order is free when they are
   requested within a few cycles of each other.

Rule write and a pass reading that bucket
   The pass sees the whole old entry or the whole new one, never a mix. Every
   pass of a descriptor accepted after the high-word write has completed sees
   the new entry. Different passes of an earlier descriptor may see different
   versions.

Profile write during traffic
   A descriptor accepted after the write has completed uses the new pass count
   and pass profile numbers. Each pass of an earlier one takes its pass profile
   number from the old or the new value, so its passes may mix them. Its pass
   count is also the old or the new one, and it keeps it once it has entered
   classification.

Pass profile write during traffic
   Each pass uses the whole old or the whole new value. A descriptor accepted
   after the write has completed uses the new one on every pass.

AHB access during a core reset or the post-reset clear
   As in Access classes. Memory accesses get ERROR with no effect.

BIST start during traffic
   The block stops taking descriptors, stops issuing passes, sending actions
   and granting updates, and stops refills, configuration and the clear. BIST
   runs once no pass and no update is in flight. Descriptors in the lanes and
   results still queued are lost, and ``res{i}_valid`` stays 0 from BIST start
   on. Traffic stays stopped until the next core reset.

AHB access during BIST
   Memory accesses get ERROR with no effect. ID, STATUS, CTRL, BIST_CTRL and
   BIST_STATUS answer.

BIST started twice
   From AHB and the TAP, or twice from either, BIST runs once. Every start
   after the first, until the next core reset, is ignored.

BIST started during the post-reset clear
   BIST starts, the clear stops, and STATUS[0] stays 0 until the next core
   reset.

Descriptor memory in a lane
   The final-action write of a descriptor's last pass, the retire read of a
   finished descriptor and the write of a new one share one port. The final
   write always goes first, and the other two take turns. This affects only
   the rate (see the specification), never a result or its order.


Test access port
================

============  =========  =====  ===================================  ======
Port          Direction  Width  Clock                                Budget
============  =========  =====  ===================================  ======
``tck``       in         1
``trst_n``    in         1      ``tck``                              20 ns
``tms``       in         1      ``tck`` (rising edge)                20 ns
``tdi``       in         1      ``tck`` (rising edge)                20 ns
``tdo``       out        1      ``tck`` (falling edge)               20 ns
``tdo_en``    out        1      ``tck`` (falling edge)               20 ns
============  =========  =====  ===================================  ======

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 4'b0101. There is no boundary register, so EXTEST and SAMPLE/PRELOAD
select the bypass register. The instruction register and the BIST start
register load on the falling edge of ``tck`` in Update-IR and Update-DR.
``tdo`` and ``tdo_en`` change on the falling edge of ``tck``:

=====================================  =============================  ==========
Falling edge of ``tck`` in             ``tdo``                        ``tdo_en``
=====================================  =============================  ==========
Shift-IR                               bit 0 of the instruction       1
                                       shift register
Shift-DR                               bit 0 of the selected data     1
                                       register
any other state                        0                              0
=====================================  =============================  ==========

So ``tdo_en`` is 1 exactly while ``tdo`` carries shifted data, and the chip
drives its TDO pad from it. ``trst_n`` clears both at once.

=======  ===============  ==============================================
Code     Instruction      Data register
=======  ===============  ==============================================
4'b0000  EXTEST           bypass (1 bit)
4'b0001  IDCODE           IDCODE (32 bits), selected after a TAP reset
4'b0010  SAMPLE/PRELOAD   bypass
4'b1000  BIST_CTRL        BIST start (1 bit)
4'b1001  BIST_STATUS      BIST status (32 bits)
4'b1111  BYPASS           bypass
others                    bypass
=======  ===============  ==============================================

IDCODE is 0x1AC1_5001 in release 2.0 (version 1, part number 0xAC15,
manufacturer field 0, bit 0 = 1). Releases 1.0 and 1.1 read 0x1AC1_0001 and
0x2AC1_0001 (versions 1 and 2 of part number 0xAC10). The version field
[31:28] is set in metal, so a revision that changes only metal layers reads a
new version. Versions count per part number, and each new base has a part
number of its own, so a metal revision of 1.1 (0x3AC1_0001) never reads like a
2.0 part.

The BIST start register captures 0. Update-DR with a 1 in it
starts BIST, under the same rules as a write to BIST_CTRL, with a start pulse
that rises at the falling edge of ``tck`` in Update-DR and lasts one ``tck``
cycle. A start that arrives while the core is in reset starts nothing.

A ``trst_n`` close to the update is judged against the core clock. The update
is the falling edge of ``tck`` in Update-DR, and the sampling edge is the
first rising edge of ``clk`` more than 1.25 ns after the update. Unless a
reset has cleared the pulse by then, the core takes it at the sampling edge,
and from then on a TAP reset no longer reaches the start. A rising edge of ``clk`` within 1.25 ns of
the update, before or after it, may take the pulse as well (an early edge).
Times are at the pins, and the 1.25 ns are the margin for the cells' delays
between the pins and the flops inside. With the core out of reset:

=====================================================  ===========================
``trst_n`` asserted                                    BIST
=====================================================  ===========================
more than 1.25 ns before the update                    does not start
more than 1.25 ns before the sampling edge, when       does not start
there is no early edge
more than 1.25 ns after the sampling edge              starts and runs to the end
at any other time                                      starts and runs to the
                                                       end, or does not start
=====================================================  ===========================

A cancelled start leaves STATUS and BIST_STATUS idle and the memories open.
For example, with the update 4 ns after a rising edge of ``clk`` at the
6.666 ns period, the sampling edge comes 6.666 - 4 = 2.666 ns after the update
and there is no early edge. A ``trst_n`` less than 2.666 - 1.25 = 1.416 ns
after the update then cancels the start, and one more than 2.666 + 1.25 =
3.916 ns after it lets BIST run. The sampling edge is at most one core period
and 1.25 ns after the update, 7.916 ns, so no ``trst_n`` more than 9.166 ns
after the update stops BIST.

BIST_STATUS captures a synchronized copy of the AHB register of the same name,
with the same layout, and its Update-DR does nothing. Registers shift least
significant bit first.


BIST
====

A start from either side runs March C- on all 19 memories in parallel and
reports in BIST_STATUS. The block first stops traffic as described in Where
requests meet. The test always runs to the end, whether or not a macro fails.
After BIST the memories hold test patterns, and a core reset must come before
traffic. The procedure for the tester is in the *gahnite-acl integration
notes*.

Each bound below counts rising ``clk`` edges from the port event of the start.

=========================================  ===================  ===================  ====================
Start                                      Last result          Last descriptor      Done set
                                           transfer             transfer
=========================================  ===================  ===================  ====================
rising ``hclk`` edge that completes the    second ``clk`` edge  third ``clk`` edge   within 18,000
write of 1 to BIST_CTRL                    after it             after it             ``clk`` cycles
falling ``tck`` edge in Update-DR of the   fifth                sixth                within 18,000
TAP's start                                                                          ``clk`` cycles
=========================================  ===================  ===================  ====================

The core takes a BIST_CTRL write at the ``clk`` edge at which it raises its
acknowledge, and raises ``bist_stop`` at the next edge. The acknowledge reaches
the fabric side through a two-flop synchronizer at the second or third ``hclk``
edge, and the write completes two ``hclk`` edges later. The core has therefore
taken the start more than three ``hclk`` cycles before the write completes, and
at the periods of the clock table both ports have stopped before that edge. The
TAP's start pulse is taken at the sampling edge defined under Test access port,
the first or second ``clk`` edge after the falling edge of ``tck``, or at an
early edge. It passes the second synchronizer flop at the next edge, and
``bist_stop`` rises one edge later. In both cases a result can still transfer
at the edge after ``bist_stop`` rises, and a descriptor one edge after that.
Done follows about 17,950 ``clk`` cycles after the start is taken, 17,920 of
them for the March.


Scan and test ports
===================

===================  =========  =====  ========  =============  ==============
Port                 Direction  Width  Clock     Budget         Budget in shift
===================  =========  =====  ========  =============  ==============
``test_mode``        in         1      static    3.75 ns        10 ns
``scan_en``          in         1      ``clk``   3.75 ns        10 ns
``scan_in[15:0]``    in         16     ``clk``   3.75 ns        10 ns
``scan_out[15:0]``   out        16     ``clk``   3.75 ns        10 ns
===================  =========  =====  ========  =============  ==============

In scan shift every other port of the block also has 10 ns outside it, and the
TAP keeps its 20 ns.

``test_mode`` and ``scan_en`` are 0 in function and BIST. In scan shift
(``test_mode`` = 1, ``scan_en`` = 1) ``clk`` and ``hclk`` run at 40 ns from one
tester cycle, and chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. In
capture (``test_mode`` = 1, ``scan_en`` = 0) the clocks run at their functional
periods. While ``scan_en`` is 1 no memory is accessed. ``scan_out`` is gated
with ``scan_en``, so it is 0 whenever ``scan_en`` is 0. The chain order is
delivered with the netlists.

``rst_n`` must be held high from the last shift cycle of a load through every
capture at the functional periods, because in test mode it reaches the core
registers directly and the block is timed in capture with ``rst_n`` high. A
pattern that asserts or releases ``rst_n``, to test the reset's faults,
captures at the 40 ns cycle of shift (slow capture), where ``rst_n`` keeps
its 10 ns budget.

**Capture in the RTL.** The RTL has no chains, so a capture cycle there is a
functional cycle with every clock gate held open. The top has no clock gates,
and its registers and the frame bus behave as in function. In each lane a
register behind a gate loads at every ``clk`` edge what it would load with its
enable at 1:

=============================  ===================================================
Lane registers                 Value loaded at every ``clk`` edge in capture
=============================  ===================================================
ingress queue entries          the pin register, which holds ``desc{i}_data`` of
                               the edge before, whether ``desc{i}_valid`` was 1
                               or not
PROFILE, PASSPROF and the      the configuration data *W*, which is ``hwdata`` of
rule staging register          the last transfer passed to the core (any word
                               transfer but ID and STATUS, reads included), or 0
                               during the post-reset clear
pass count and profile number  those of the descriptor at the head of the ingress
of every tag                   queue
pass index of every tag        0, except at the edge after a pass of that tag ends
=============================  ===================================================

From the end of the transfer that sets *W*, the ports then show the following.

* Every descriptor is classified with PROFILE = *W*\ [26:0] and PASSPROF =
  *W*\ [19:0], whatever its profile field, and every pass runs as pass 0 from
  an empty state.
* A descriptor leaves after the first pass at which *W*\ [26:24] is 0 or a
  final rule of pass 0 hits, with the action of that pass. Until then it stays
  in its lane and holds back the later results of that lane, since results
  leave in order.
* A lane classifies the value of ``desc{i}_data`` at the transfer or at some
  later edge, so a result, and the length that it counts, is defined only
  while ``desc{i}_data`` keeps one value.
* A write to the high word of a rule entry writes its data *W* into both
  words of the entry, because the staging register holds *W* by the time the
  entry is written. Reads of the RULE window return the table as in function.

For example, after a write of 0x0100_0000 to CTRL (a pass count of two) no
descriptor leaves, and a lane stops taking descriptors once its 64 tags and its
queue are full. A later write of 0 lets them all leave in order, each with the
action that one pass with PROFILE and PASSPROF at 0 gives.


Lane ports (``acl_lane``)
=========================

A lane has exactly the ports below, all on ``clk``. Every input is registered
next to its pin and every output comes from a flop, so each handshake allows
one register of delay in each direction. Of the 6.441 ns that the 6.666 ns
cycle leaves after 0.225 ns of setup uncertainty, the lane keeps 1.275 ns on
each side of its pins and leaves 5.166 ns outside them, counted from the mean
clock arrival at its registers. For ``rst_n`` it keeps 2.275 ns for its reset
tree and leaves 4.166 ns outside. In scan shift every lane port has 20 ns
outside. The parameter ``INGRESS_DEPTH`` (default 12, range 4 to 12) sets the
ingress queue, and the top uses the default.

=========================  =========  =====  ===================================================
Port                       Direction  Width  Meaning
=========================  =========  =====  ===================================================
``clk``                    in         1      core clock
``rst_n``                  in         1      the top's synchronized core reset, asynchronous
                                             assertion
``desc_valid``             in         1      descriptor offered
``desc_data[63:0]``        in         64     descriptor
``desc_ready``             out        1      lane can take a descriptor
``act_valid``              out        1      one action, spends one credit
``act_action[31:0]``       out        32     action with bit 31 at 0, valid with ``act_valid``
``act_length[13:0]``       out        14     frame length, valid with ``act_valid``
``act_credit``             in         1      one-cycle pulse returns one credit
``cfg_req``                in         1      configuration request (one-cycle pulse)
``cfg_write``              in         1      write, valid with ``cfg_req``
``cfg_addr[12:0]``         in         13     byte offset in the lane window, valid with ``cfg_req``
``cfg_wdata[31:0]``        in         32     write data, valid with ``cfg_req``
``cfg_ack``                out        1      request done (one-cycle pulse)
``cfg_err``                out        1      ERROR, valid with ``cfg_ack``
``cfg_rdata[31:0]``        out        32     read data, valid with ``cfg_ack``
``cfg_ready_state``        out        1      the lane's post-reset clear has ended
``bist_stop``              in         1      stop traffic until reset (level)
``bist_quiet``             out        1      stopped with no pass in flight (level)
``bist_run``               in         1      run the lane's BIST engine (level)
``bist_done``              out        1      engine finished, until reset (level)
``bist_fail``              out        1      some macro of this lane failed, valid with
                                             ``bist_done``
``bist_fail_macro[1:0]``   out        2      lowest-numbered failing local macro
``bist_fail_addr[7:0]``    out        8      first failing address of that macro
``test_mode``              in         1      test mode
``scan_en``                in         1      scan shift enable
``scan_in[3:0]``           in         4      chain segment inputs
``scan_out[3:0]``          out        4      chain segment outputs
=========================  =========  =====  ===================================================

The descriptor handshake is the top's. ``desc_ready`` stays 1 until the lane
holds 64 + ``INGRESS_DEPTH`` descriptors, its 64 tags and a full ingress queue.
Because ``desc_valid`` and ``desc_data`` pass a pin register, the lane keeps
room for the descriptor that may still arrive after it lowers ``desc_ready``.

**Action port.** The lane holds two credits after reset. Each cycle with
``act_valid`` = 1 delivers one action and spends one credit, and the lane
never raises ``act_valid`` without a credit. Each ``act_credit`` pulse returns
one credit. The receiver must have room for two actions per lane, return a
credit when it frees an entry, and never return more credits than it has
received actions. The top's input buffer frees an entry when it grants the
action to the update pipeline, and raises ``act_credit`` from a flop in the
cycle after that grant. It must be reset with the lane, so both restart from two
credits. We use credits rather than valid/ready because ``act_credit`` arrives
one cycle late through the pin register, and a ready signal would then take an
action twice. The last action after ``bist_stop`` is given under BIST ports.

**Configuration port.** The top sends one request at a time and holds
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` until ``cfg_ack``. The lane
answers each request with exactly one ``cfg_ack`` pulse, after at least two
cycles (a rule table access waits for the table's free cycle). It sets
``cfg_err`` for an unmapped offset, for a write to LANE_STATUS, while
``cfg_ready_state`` is 0, and after ``bist_stop`` as given under BIST ports.
A request with ``cfg_err`` changes nothing. The lane ignores
``cfg_addr[1:0]``.

**BIST ports.** ``bist_stop`` rises once and stays high until reset. One more
action and one more descriptor may transfer at the first ``clk`` edge after the
edge that samples ``bist_stop`` high, and none later. A configuration request
sampled at or after that sampling edge gets ``cfg_err``, and an earlier one may
be served. After the sampling edge the lane issues no pass, neither writes nor
retires a descriptor and stops its clear. ``bist_quiet`` rises once the last
pass in flight has written its state. ``bist_run`` must not rise before
``bist_quiet``. The lane engine then holds every memory enable low for one
cycle, switches the macros to their BIST ports, waits one more cycle and runs
the March. ``bist_done`` rises once the 256-word macros are done (17,920 cycles
of March, plus the switch back), and ``bist_fail``, ``bist_fail_macro`` and
``bist_fail_addr`` settle at least two cycles earlier. Local macros are 0 (rule
way 0), 1 (rule way 1), 2 (descriptor) and 3 (state).

**Scan ports.** The RTL leaves ``scan_in`` unread and drives ``scan_out`` to
0. The chains are stitched after placement, four per lane with equal length,
and each ``scan_out`` is then the lockup latch that ends its segment, gated
with ``scan_en`` (0 while ``scan_en`` is 0).
