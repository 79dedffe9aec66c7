The result queue's ring words and the rtl check
===============================================

The rtl check of sign-off pairs the RTL's registers with the netlist's flops
by name. In each of the four result queues it read ``ring_action``, three
words declared ``logic [31:3]``, as a memory and numbered their bits 0 to 28,
while synthesis keeps the declared 3 to 31. Every ring bit was paired three
places off, so the ring flops and the head register that they feed "differ"
from the RTL, and the three top bits of each word had no partner.

Commit ``0b932f0`` declares the ring words ``[28:0]`` (the width of action
bits 31 to 3) and stores action bits 31 to 3 in them, so both sides number
them from 0. The head register keeps ``[31:3]``, which the check already
read as declared. Synthesis maps the change to the same netlist: with the
ring flops' bit indices raised by 3 it is the netlist of the RTL before,
line for line, with 9,520 cells and 3,259 registers in both, and the same
cell report as the top's synthesized netlist of the main build.

How it was checked
------------------

The rtl check reads its netlist from a DEF, so each synthesized netlist was
written unplaced into a DEF on the top's outline, and a copy of
``signoff/acl_top.toml`` under build/rtlcheck named that netlist and DEF in
its files. The "before" run took the RTL and netlist of ``7ac7a19``, and the
"after" run those of ``0b932f0``. Outside the copy's files nothing differed,
and under its own name the copy has no pending rows, so a failure shows as
FAIL.

::

    make top-synth CPUS=4,5 THREADS=2
    make top-equivalence CPUS=4,5 THREADS=2
    NETLIST=build/rtlcheck/after/1_synth.v DEF=build/rtlcheck/after/1_synth.def \
        taskset -c 4,5 openroad -no_splash -no_init -threads 2 -exit build/rtlcheck/netlist_to_def.tcl
    taskset -c 4,5 signoff run build/rtlcheck/acl_top_after.toml --only rtl -j 2 --out build/rtlcheck/rtl_after
    taskset -c 4,5 signoff run signoff/acl_top.toml --only lock,design,bench -j 2 --out build/rtlcheck/bench

The DEF was written by these lines::

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    read_lef $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_lef build/acl_lane/acl_lane.lef
    read_verilog $env(NETLIST)
    link_design acl_top
    initialize_floorplan -die_area {0 0 2681.28 2344.7} -core_area {20 20 2660 2320} -site CoreSite
    write_def $env(DEF)

The check's report on the result queues, before::

    FAIL  rtl          5 of 6 items passed, 40 s
            fail registers: 416 of 3291 registers' next states differ from the RTL:
              g_lane[0].u_result.head_action[10], g_lane[0].u_result.head_action[11], ... and 411 more
            note: 36 registers of the final netlist have no partner:
              g_lane[0].u_result.ring_action[0][29], g_lane[0].u_result.ring_action[0][30], ... and 31 more

and after::

    PASS  rtl          6 of 6 items passed, 10 s
            note: compared only with scan_en = 0, u_lane*/scan_in* = 0

==========================  =================================  =================================
Item of the rtl check       Before (7ac7a19, rtl_before)       After (0b932f0, rtl_after)
==========================  =================================  =================================
ports                       pass                               pass
outputs                     699 of 699                         699 of 699
registers (next state)      fail: 416 of 3,291 differ          pass: 3,259 of 3,259 proved
netlist flops unpaired      36                                 none
clocks, resets              3,259 of 3,259 each                3,259 of 3,259 each
macros                      1,416 of 1,416                     1,416 of 1,416
points not proved           452                                none
==========================  =================================  =================================

The top's own equivalence proof (``make top-equivalence``) finds the new
netlist equal to the new RTL ("Verdict: EQUIVALENT (exit 0)"). On the new
RTL the design check passes 14 of 14 items and the testbench 15 of 15 runs
(build/rtlcheck/bench).

The routed layout
-----------------

The routed top was built from the RTL before the change, so its final
netlist keeps the flop names ``ring_action[i][3]`` to ``[31]``. Against it
the new RTL fails the rtl check as before (416 of 3,291 registers differ, 36
flops without partner, build/rtlcheck/rtl_layout), while equiv still finds
that final netlist equal to the new synthesized one (6 of 6,
build/rtlcheck/equiv_layout). The ``acl_top:rtl:registers`` row can only go
once the top's layout is rebuilt from this synthesis.

Not run on the change: the layout, the whole sign-off, gatesim, coverage and
mutants. The lock check had nothing to compare in this working copy (N/A).
