Whole sign-off runs of the routed top
=====================================

The complete run
----------------

``signoff run signoff/acl_top.toml -j 8`` on the routed, ECO'd top with the
configuration and testbench of commit ``4931e12`` (build/signoff/acl_top).
The layout is the one that the scripts of ``c2e381b`` built from clean; no
script that shapes it has changed since. The run took 31 minutes and ended
SIGNOFF OPEN: 30 checks pass, and the only open one is ``rtl``, whose row in
``signoff/pending`` gives the tool's numbering of the result queues' bits as
the reason. The status lines are in ``signoff-whole.txt``.

=============  ==============================================================
Check          Result
=============  ==============================================================
slack          setup +0.094 ns (capture, slow), +0.231 ns (func, slow);
               hold +0.087 ns (fast); 120 of 120 items, five modes at three
               corners
electrical     46 of 46
drc            0 markers: 862 rules of the kit's main and extra decks on the
               merged GDS; density not checked (no fill in the block)
lvs            11 of 11; the lane as a black box, passed in its own run
power, ir      137.9 mW on the workload at the typical corner; drop 0.165%
               on VDD (1.98 mV), 0.178% on VSS (2.13 mV), against 1%
bench          15 of 15 on the RTL
gatesim        20 of 20 on the synthesized and the final netlist
coverage       98.7% of lines (1,117 of 1,132), 97.1% of branches (504 of
               519)
mutants        29 of 30, and 19 of 20 in control; survivors 13 and 108
equiv          6 of 6, final netlist against the synthesized one
rtl            open: 416 of 3,291 registers paired three bits off in the
               result queues (tool, see ``signoff/pending``)
record         17 of 17 figures within 2% of ``runs/signoff.csv``
=============  ==============================================================

Antenna, routing, grid, macros, parasitics, corners, placement, structure,
crossings, clocks, constraints, exceptions, sdc, levels, size, design, lock
and goals pass as well. Frozen, rebuilt and faults have nothing listed.

The DRC of the earlier whole run (below) had not ended after 2 h 15 min,
on the same final GDS file; here it took 31 minutes. The GDS that sign-off
checks was 162 MB then and 140 MB now, and the cause of either difference
was not looked into. The strict antenna deck
(``tests/antenna/run.sh``, build/antenna/top) found 0 markers on the same
GDS in 20 minutes.

The rtl check reads the result queue's ``ring_action``, three words of
``logic [31:3]``, as a memory and numbers its bits from 0, while the final
netlist keeps the declared 3 to 31, so it pairs every bit three places off
(416 registers "differ", 36 "without partner"). It was run again on its own
with the same result (build/lead/top_rtl2). The top's own equivalence proof
of the synthesized netlist against the RTL (``make top-equivalence``) finds
them equal, and equiv finds the final netlist equal to the synthesized one.

Mutant 108 makes the BIST engine load its expected background on the cycles
that do not read; in March C- every read follows a write of the same
background, so no run can show it. Mutant 13 holds the test enable of one of
the scheduler's clock gates low, which only capture with stitched chains
could show. Both are listed in ``signoff/pending``.

After the complete run
----------------------

The testbench then gained a sweep of ``trst_n`` over every ``tck`` cycle of
the BIST start through the TAP (``e559971``), which a TAP whose start flop
ignores ``trst_n`` fails, where the earlier bench passed it. The checks that
read the bench ran again on the same layout (build/lead/top_sweep): bench 15
of 15, gatesim 20 of 20, coverage 98.8% of lines (1,118 of 1,132) and 97.7%
of branches (507 of 519), mutants 29 of 30 and 19 of 20 with the same two
survivors.

The earlier run
---------------

The first whole run, on commit ``c2e381b``, stopped on four checks whose
causes later commits mended, each then run again on its own on the same
layout.

===============  ======================================  ================================================
Check            Whole run (c2e381b)                     Run again on the same layout
===============  ======================================  ================================================
power, ir        pass, but with the lanes at 0 mW: the   pass: 137.91 mW with each lane at its own run's
                 lane's report named then was of its     22.79 mW, IR drop 0.18% (2.13 mV)
                 GDS before a rewrite                    (build/lead/top_fix)
lvs, levels      stopped: acl_lane's own run did not     pass, 11 of 11, after the lane's whole run on
                 match its rewritten GDS                 the rewritten GDS passed (build/lead/top_fix)
equiv, rtl       stopped: the lanes' scan_in pins named  equiv pass, 6 of 6; rtl fails on the result
                 as inserted ports, which must be ports  queues' bit names (build/lead/top_rtl_equiv)
gatesim          19 of 20: test=bist failed from every   20 of 20 with the testbench of 1bef537
                 start                                   (build/tbscan/gatesim)
drc              not finished after 2 h 15 min           --
===============  ======================================  ================================================

The gate-level BIST failure was the testbench's: its scan window raises
``scan_en`` for two cycles, which in the final netlist shifts the top's chains,
so lane 1's result valid flag took its chain neighbour's 1 and a result of
zeros left the port. The testbench now judges no register state from a scan
window until both resets have acted, and the specification says that the
scanned state is undefined until then.
