Whole sign-off run of the routed top
====================================

``signoff run signoff/acl_top.toml -j 8`` on the routed, ECO'd top of commit
``c2e381b`` (build/signoff/acl_top), with the lanes' timing views and GDS.
Four checks failed or stopped for reasons that later commits mend, and each
was then run again on its own on the same layout. The run had not ended when
this record was written: its DRC was still running, so the top has no DRC
verdict from sign-off. The router's own check finds 0 violations.

===============  ======================================  ================================================
Check            Whole run (c2e381b)                     Run again on the same layout
===============  ======================================  ================================================
slack            pass: setup +0.094 ns (capture, slow),  --
                 +0.231 ns (func); hold +0.087 ns (fast)
electrical       pass, 46 of 46 (148 port buffers in)    --
routing,         pass: 0 violations, 0 antenna nets      --
antenna
power, ir        pass, but with the lanes at 0 mW: the   pass: 137.91 mW with each lane at its own run's
                 lane's report named then was of its     22.79 mW, IR drop 0.18% (2.13 mV)
                 GDS before a rewrite                    (build/lead/top_fix)
lvs              stopped: acl_lane's own run did not     pass, 11 of 11, after the lane's whole run on
                 match its rewritten GDS                 the rewritten GDS passed (build/lead/top_fix)
levels           see lvs                                 pass (build/lead/top_fix)
equiv, rtl       stopped: the lanes' scan_in pins named  equiv pass, 6 of 6; rtl fails on the result
                 as inserted ports, which must be ports  queues' bit names, pending as the tool's
                                                         (build/lead/top_rtl_equiv)
gatesim          19 of 20: test=bist failed from every   20 of 20 with the testbench of 1bef537
                 start                                   (build/tbscan/gatesim)
bench, coverage  pass; coverage 98.7% lines,             --
                 97.1% branches
mutants          pass: survivors 13 (clock gate test     --
                 pin) and 108 (BIST background load)
drc              not finished: the kit's extra-rule      --
                 decks were still running on the merged
                 6.3-mm2 GDS 2 h 15 min after they
                 started, when this record was written
record           not reached (after drc)                 written from build/lead/top_record, whose
                                                         checks all passed
===============  ======================================  ================================================

The gate-level BIST failure was the testbench's: its scan window raises
``scan_en`` for two cycles, which in the final netlist shifts the top's chains,
so lane 1's result valid flag took its chain neighbour's 1 and a result of
zeros left the port. The testbench now judges no register state from a scan
window until both resets have acted, and the specification says that the
scanned state is undefined until then.

The rtl check reads the result queue's ``ring_action``, three words of
``logic [31:3]``, as a memory and numbers its bits from 0, while the final
netlist keeps the declared 3 to 31, so it pairs every bit three places off
(416 registers "differ", 36 "without partner"). The top's own equivalence
proof of the synthesized netlist against the RTL (``make top-equivalence``)
finds them equal, and equiv finds the final netlist equal to the synthesized
one.

Mutant 108 makes the BIST engine load its expected background on the cycles
that do not read; in March C- every read follows a write of the same
background, so no run can show it (listed in ``signoff/pending``). Mutant 13
is the listed clock-gate test-pin miss.
