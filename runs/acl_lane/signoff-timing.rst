Sign-off timing of the routed lane
==================================

Three runs of ``signoff run signoff/acl_lane.toml --only
slack,electrical,clocks``, each about 3 minutes on 8 threads, took the
routed lane from a setup miss to a pass. Clocks passed every time.

First run
---------

Setup failed in the four modes at the 7.5 ns period, by 0.32 ns on one
endpoint, where the flow had read +0.18 ns on the same path::

    fail setup/func/slow_1p08V_125C: -0.32327 ns (at least 0),
        rule0_read[35]$_DFF_P_/Q to u_pass.c6_final$_DFF_P_/D; 1 of 7665 endpoints miss
    fail port_buffers: 38 ports meet logic with no buffer or pad between

The path drives long wires from small cells (a flop into 175 fF, a
``sg13g2_buf_1`` into 231 fF). Sign-off reads the kit's extraction rules with
12% more capacitance at the slow corner and 12% less at the fast one; the
flow had timed the nominal extraction, so its slack on such paths was about
0.5 ns too kind. The flow now writes each stage's extraction once and reads a
copy scaled for each corner, in the ECO and in every timing report and view.
The port check failed because nothing put a buffer on every port:
placement now does, before its repair.

Second run
----------

Slack passed (setup +0.176 ns, hold +0.060 ns). Electrical failed on one net
in every mode and corner::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_rule1.u_macro/A_BIST_DIN[28] 1.678 ns (at most 0.5952)

The ECO's hold repair had put a ``sg13g2_buf_1`` below the descriptor SRAM
to drive both rule ways' ``A_BIST_DIN[28]``, whose wire goes round the stack
into the rule channel (198 fF). Slew is now repaired behind every hold
repair, which is then run once more.

Third run
---------

============  =========  =========  =========  =========  =========  =========
Mode          Setup      Setup      Setup      Hold       Hold       Hold
              slow       typ        fast       slow       typ        fast
============  =========  =========  =========  =========  =========  =========
func          +0.330     +0.724     +0.917     +0.213     +0.127     +0.073
shift         +3.162     +3.409     +3.547     +0.297     +0.170     +0.092
capture       +0.330     +0.724     +0.917     +0.213     +0.127     +0.073
bist          +0.330     +0.724     +0.917     +0.213     +0.127     +0.073
tap           +0.330     +0.724     +0.917     +0.213     +0.127     +0.073
============  =========  =========  =========  =========  =========  =========

TNS is 0 everywhere. The worst setup path is now the ``cfg_wdata`` input
into its request register, and the worst hold path is a rule SRAM input at
the fast corner. Electrical passes with the SRAMs' ``A_DOUT`` pins held to
the design's 0.3 pF limit in place of their own (``[[timing.macro_pin]]``).
Clock latency is 1.25 ns at the slow corner, skew 0.19 ns, port skew 0.12 ns
at most, and clock slew 58 ps at the typical corner. An excerpt of the report
is in ``signoff-timing.txt``.

The tree's skew bound and the freeing of the test ports for the repair were
then moved to portable forms (the bound comes from the tools' make include),
which moved a few cells. On that layout sign-off reads setup +0.273 ns (a
recovery check from ``rst_n``), hold +0.072 ns, and passes all three checks
again.
