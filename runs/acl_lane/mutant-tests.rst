Tests for the lane's surviving mutants
======================================

The lane's mutants check runs the top's testbench with the change made to
the lane module, so every lane of the top carries it. The whole run on
``a57b687`` left six mutants alive: 4, 8, 12 and 13 of the main draw, and 101
and 104 of the control draw. To see what each of them changes at the top's
ports, we built a copy of the bench outside the repository that logs every
output of the top (``desc{i}_ready``, ``res{i}_valid``, ``res{i}_action`` and
``scan_out`` and 32 bits of ``bus_out`` at every falling edge of ``clk``,
``hreadyout``, ``hresp`` and ``hrdata`` at every falling edge of ``hclk``, and
``tdo`` and ``tdo_en`` at every change), and ran all eleven runs with each
survivor and with none. Every log matched the unchanged design's, so no check
was missing. What was missing was stimulus that makes a change reach a port.

Mutant 104 (caught)
-------------------

The rule write data register loads in the odd cycle of the slot instead of
the even one. In function its inputs, the lane's ``cfg_wdata`` pin register
and the staging register, hold the same value in both cycles, because the top
holds ``cfg_wdata`` from before the request until the acknowledge and the
staging register loads only on a low-word write. In capture the staging
register loads the configuration data at every edge, and the entry can then
take the data of the transfer before as its low word. The *gahnite-acl interface*
(Scan and test ports, Capture in the RTL) now says that a high-word write in
capture puts its own data into both words. The capture run ends with 32 rule
writes over the four lanes, each a low word and then a high word of other
data, read back in both words. With the mutant every write fails::

    ERROR at 15003.365 ns: capture: lane 0 way 0 bucket 3a, low word after a high-word write of 2e630efb: 263cb0f, expected 2e630efb
    BENCH FAIL: 20 errors, stopped

Survivors with no outcome at the ports
--------------------------------------

**Mutant 4** inverts bit 2 of ``act_length`` in the hold branch, so the bit
toggles in every cycle where no new length loads. The length is defined only
with ``act_valid``, which rises at exactly the edges where it loads, and the
top's input buffer takes it only then. No port can show it.

**Mutant 8** inverts the clock of tag 7's pass index gate. The register then
loads at the falling edge inside the cycle where its enable is high, half a
cycle early, with the same value. The pass index is next read at the tag's
next issue, at least three cycles after its update or allocation, and in
capture the other reads of it belong to no valid pass. In a simulation
without delays nothing at the ports changes. Only timing would.

**Mutants 12 and 101** drop the reset of ``cfg_ack`` and ``bist_fail``. Both
load from logic that the reset clears, so without their own reset they fall
at the first ``clk`` edge inside the reset instead of at its assertion. In the
probe copy we asserted ``rst_n`` 1 ns after lane 0's ``cfg_ack`` rose, and
after a BIST with a planted fault in lane 0, and both fell 7 ns later. The
whole core is in the same reset during those nanoseconds, the top reads
``cfg_ack`` only while it waits for that lane, and it reads ``bist_fail``
only once every engine is done. The port logs matched.

**Mutant 13** drops the C0 to C3 terms from the pass pipeline's busy flag.
With a lone pass in C1 to C3 when the BIST controller tests for quiet, the
lane reports quiet and BIST enters sooner. The probe swept one descriptor
against a BIST start over 33 offsets, and in 5 of them ``bist_run`` rose 5 to
7 cycles sooner. The rule read of that pass at the end of C3 still comes
before the cycle in which every enable is held low, and its state or final
write in C7 comes after ``BIST_EN`` has switched, when the macros take only
their BIST ports. No access falls in the cycles around the switch, which the
SRAM models' check watches, and the port logs matched. The only effect at
the ports is that done can come up to seven cycles sooner. The interface
bounds done at 18,000 cycles after the start, which allows that, and a test
that required the later time would be testing the pipeline's own timing
rather than a port behaviour.

Runs
----

All runs were pinned to four CPUs, with ``-j 4``. The bench figures before
come from an archive of ``a57b687`` outside the repository.

==============================  ============================  ============================
Figure                          Before (``a57b687``)          After (``55ef096``)
==============================  ============================  ============================
mutants, main draw              26 of 30 (4, 8, 12, 13 live)  26 of 30 (the same)
mutants, control draw           18 of 20 (101, 104 live)      19 of 20 (101 live)
mutants check                   523 s (8 min 44 s wall)       548 s (9 min 9 s wall)
lane bench, 11 runs             16.5 s of simulation          16.1 s of simulation
capture run                     15 us, 0.22 s                 31 us, 0.43 s
lane design and bench           14 of 14, 14 of 14            14 of 14, 14 of 14
top design and bench            not run                       14 of 14, 16 of 16
top bench and coverage          not run                       16 of 16; lines 98.9%,
                                                              branches 99.2%
==============================  ============================  ============================

The capture run's extra 16 us costs about 0.2 s, which the load of the machine
hides in the bench's total, well within its 40 seconds.

Not checked
-----------

The port logs compared 32 of the 528 bits of ``bus_out`` and ran with seed 1
only. The top's own mutants check, the gate-level runs and the capture rule
writes on a netlist were not run. No run plants a fault in a lane 0 macro, so
the BIST controller's branch that reports lane 0 is never reached (the top's
coverage lists ``acl_bist_ctrl.sv`` line 82 as uncovered).
