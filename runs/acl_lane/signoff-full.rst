Whole sign-off run of the routed lane
=====================================

Two whole runs of ``signoff run signoff/acl_lane.toml`` on 8 threads, each
about 28 minutes, both on a routed lane whose timing checks had passed.

First run
---------

27 checks passed. Three failed:

* structure: ``cfg_addr[0]`` and ``cfg_addr[1]`` are never read. The
  configuration address is a byte address, every access is a whole word, and
  the top answers an unaligned access with ERROR without passing it on. Both
  bits are now listed under ``[[allow]]`` with that reason.
* gatesim: every test failed from the random start of seed 3 and from all
  ones, at 4 ns, on the top's own assertions, before the bench's first reset;
  and ``test=bist`` failed on the final netlist from every seed at 318.6 us, on
  ``acl_lane_inbuf`` ``no_overflow`` in lane 2. A probe on that run showed the
  lane's ``bist.stopped``, ``credit_return`` and ``act_valid`` flops changing
  with no functional cause: the bench's scan window shifts the lane's chains,
  and the top's assertion was not held off while ``scan_en`` is high. The
  synthesized netlist has no chains, so it passed there. The testbench has
  since released its resets at time zero and cut the scan window to two
  cycles.
* record: ``runs/signoff.csv`` has no row for the lane.

Second run
----------

The verdict is ``SIGNOFF OPEN``: 28 checks pass, and gatesim and record are
open, as listed in ``signoff/pending``. Excerpt in ``signoff-full.txt``.

==================  ==========================================================
Check               Result
==================  ==========================================================
slack               setup +0.273 ns, hold +0.072 ns, in all five modes at
                    slow, typical and fast
clocks, electrical  pass; clock skew 0.19 ns, port skew 0.12 ns at most
routing, antenna    0 violations, 0 opens, 0 shorts in 15,471 signal nets
drc                 0 markers (862 rules; density not checked)
lvs                 pass (the SRAMs as the kit's black boxes)
power               22.79 mW on the workload at the typical corner
ir                  VDD 0.19%, VSS 0.23% (limit 0.6%), fed at the 48 points
                    a rail where the top's TopMetal2 crosses the lane's straps
equiv, rtl          pass, with ``scan_en`` held at 0
placement           cells 335,141 um2, utilization 55.9%
gatesim             9 of 20 items pass; see below
==================  ==========================================================

Gatesim of that run mixed two versions of the testbench, which changed while
it ran: the synthesized netlist still failed at 4 ns from seed 3 and all
ones, and the final netlist passed every test from every start but
``test=bist``. That one fails at the scan window's reset::

    ERROR at 318547.500 ns: lane 0 desc_ready 1 res_valid 0 in core reset

The port check runs at the same falling edge at which the bench drives
``rst_n`` low, so it can read ``desc_ready`` before the lane's asynchronous
reset has acted, and the two cycles of shift have just left a 1 in that flop.
The lane resets ``desc_ready`` asynchronously, and the synthesized netlist,
whose flop holds 0 after the BIST start, shows nothing there.

A run of gatesim alone on the current testbench (``--only gatesim``, 5
minutes) passes 19 of its 20 items: every test on both netlists from every
start, but ``final/test=bist`` at that reset. It stays in
``signoff/pending`` until the bench samples its port checks clear of its own
reset edge.

Third whole run: SIGNOFF PASS
-----------------------------

The bench now lowers ``rst_n`` 1 ns after the falling edge in its scan
window, so its port check first samples at the next edge, where the lanes
are settled in reset. Gatesim then passed 20 of 20, and a whole run with
``--record`` passed every check but ``record``, which had no row yet and
whose pending row it asked to remove. With ``runs/signoff.csv`` committed
and the row gone, a third whole run on the same routed lane ended::

    PASS  gatesim      20 of 20 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS acl_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole list is in ``signoff-pass.txt``. Its figures are those of the
second run: setup +0.273 ns, hold +0.072 ns, 22.79 mW, 10,175 cells.
