# gahnite-acl

gahnite-acl is the multi-pass ACL classification engine of an automotive
Ethernet switch, built in IHP SG13G2 for a 133 MHz core clock. Four lane
partitions (`acl_lane`, one for each 10 Gb/s port group) take 64-bit key
descriptors and classify each in up to eight passes over a hashed two-way rule
table. The shared top (`acl_top`) applies the lanes' counter and policer
updates in grant order, returns 32-bit actions, carries the 528-bit frame bus
through exactly two register stages, and holds AHB-Lite configuration, an
IEEE 1149.1 TAP and March C- BIST of all 19 SRAMs. The lane is hardened once
and placed four times.

![acl_top after routing: the four lanes, the spine's three memories, the two frame-bus stages and the update pipeline's flops among the placed cells, without wires or the supply grid](runs/acl_top/final.png)

## Targets and results

Every figure below comes from one `make -k signoff` from a clean checkout of
commit `e5254fb`, which rebuilt both levels to GDS and ran the sign-off
command on each and the project's own checks. It took 2 hours 28 minutes on
8 threads and exited with 2 because of the top's record check alone (report
excerpts in `runs/release-e5254fb.rst`). "Lane" and "top" are the sign-off command's runs
of each level, "flat" the project's own flat timing of the top with its four
lanes (`flow/signoff/run.sh`).

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 5% OCV, all five modes | lane +0.273 ns; top +0.149 ns; flat +0.201 ns (capture) | lane; top; flat |
| hold | ≥ 0 at every corner | lane +0.072 ns; top +0.091 ns; flat +0.069 ns (fast) | lane; top; flat |
| lane throughput, four-pass 64-byte frames | ≥ 14.9 Mpps | 16.667 Mpps (every lane) | testbench `workload` |
| BIST of 19 SRAMs | within 25,000 core cycles | 17,958 (testbench); 17,967 on the final netlists | testbench `bist`; BIST check |
| cells per lane (planned 17,000, `INGRESS_DEPTH` 4 to 12) | at most 1.5 × the locked 34,000 | 10,175 at depth 12 | lane `size` |
| outline at RTL freeze | lane ≤ 1,140,000 um2, top ≤ 6,300,000 um2 | lane 1,130,500 um2, top 6,286,800 um2 | lane and top `goals` |
| hold buffers | under 10% of cell area | lane 2.79%, top 1.54% | flat (hold share) |
| core skew across partitions | ≤ 0.8 ns | 0.031 ns (slow), 0.033 ns (fast) | flat (partition skew) |
| scan | 16 chains, longest within 2% of shortest | 16 chains of 1,064 or 1,065 flops (0.09%), shifted through on the final netlists, lane and flat | scan check |
| static IR drop | lane 0.6%, top 1.0% of the supply | lane 0.19% (VDD), 0.23% (VSS) at 22.79 mW; top 0.172% (VDD), 0.162% (VSS) at 136.9 mW, the lanes at 22.79 mW each | lane; top |
| DRC and LVS | clean | lane 0 markers, LVS clean; top 0 markers (862 rules, the kit's main and extra decks on the merged GDS), LVS clean; strict antenna deck 0 markers (31 rules); density not checked (no fill in the block) | lane; top; strict antenna check |
| testbench coverage | 90% of lines and branches | lane 100% and 100%; top 98.9% lines (1,129 of 1,141), 99.2% branches (518 of 522) | lane; top `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26 of 30, 18 of 20; top 30 of 30, 19 of 20 | lane; top `mutants` |

## Status

**Not signed off as a whole.** In the release run of `e5254fb` the lane
(`acl_lane`) ends SIGNOFF PASS with 30 checks. The top (`acl_top`) passes 30
checks, DRC, LVS and the rtl check among them, and fails only the record
check: `runs/signoff.csv` still held the figures of the previous top layout,
and two of them moved (wire length 3.9% down, 970 excepted endpoints against
986). The file was renewed by a run of those checks with `--record` and
committed, and the item stays pending until a whole run compares against it.
Every one of the project's own checks passed in the same run.

The RTL was frozen at commit `89349aa`. Three changes followed it, each with
its reason in the specification (section RTL freeze): the TAP's `tdo_en` and
its falling-edge updates, the scheduler's in-flight assertions (DR-5), and the
result queues' ring words numbered from 0 for the rtl check.

Closed:
- specification, interface, design review (DR-1 to DR-19, and DR-T1 from the later review of the TAP) and integration notes (`doc/`), reference model, RTL of both levels, and the testbench, whose runs pass on the RTL and, at gate level, on the final netlists of both levels;
- the TAP's pad enable `tdo_en` and its loads on the falling edge of `tck` in Update-IR and Update-DR; the testbench checks `tdo_en` in all 16 TAP states and sweeps `trst_n` through the half cycle inside Update-DR (`runs/acl_top/tap-sweep.rst`);
- DR-5 as assertions in the lane scheduler, seen to fail on a copy without the in-flight mask (`runs/acl_lane/dr5-assertion.rst`);
- the capture run, which holds every lane's tags with test mode high and catches the clock-gate mutant that survived before (`runs/acl_top/capture-run.rst`);
- the rtl check of the top, which pairs the result queues' registers with the netlist since their ring words are numbered from 0 (`runs/acl_top/rtl-check-recode.rst`);
- constraints for all five modes at both levels; both levels from floorplan to GDS;
- the project's own checks on the final netlists: flat timing in all five modes at the slow and fast corners, skew across partitions, hold share, scan shift through all 16 chains at lane level and flat (chain order as a hand-off file, `runs/acl_top/scan_chains.tsv`), the four-state reset check, BIST with injected faults, and the strict antenna deck on the merged GDS.

Open (`signoff/pending`):
- the top's record check in the release run, described above (`acl_top:record`);
- the lane's six surviving mutants (4, 8, 12, 13, 101, 104), which pass the lane's limits but have no test yet (`bench_lane_mutant_survivors`);
- a TAP start flop without its `trst_n` clear, which the `trst_n` sweep passes because the interface allows either outcome from the update edge to 10 ns after it (`bench_tap_update_half_cycle`);
- the BIST engine's background load, which no run can show (`bench_bist_background_load`, surviving mutant 108 of the top's control draw);
- CI took 32.7 and 33.3 minutes on 7 CPUs of a loaded machine with the current testbench, over the 20 minutes aimed at;
- metal density, which sign-off did not check: the block has no fill, which is left to the chip.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, and `common/` for the SRAM, clock gate and synchronizer wrappers |
| `model/` | transaction-level reference model, used by the testbench |
| `tb/` | self-checking top-level testbench and the SRAM models with their fault hook |
| `tests/` | own checks: four-state reset check (`xcheck`), scan shift (`scan`), BIST with injected faults (`bist`), strict antenna deck (`antenna`) |
| `constraints/` | SDC of both levels, one file for each mode (`func`, `shift`, `capture`, `bist`, `tap`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts of each level |
| `tools/` | everything that names a tool: the make include, the synthesis script, hooks, and which tool runs each step |
| `signoff/` | sign-off configuration of each level, the specification's limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, a record of each run that decided something, layout pictures and report excerpts |

## Building and checking

The project needs the installed sign-off command `signoff`, and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions, OpenROAD for pictures, KLayout for the GDS merge, and the IHP
SG13G2 PDK under `$PDK_ROOT`. `build/` holds every result and can be removed at
any time.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, testbench, coverage and mutation checks, the
four-state reset check, BIST with injected faults, the lane's flow through
global placement with its equivalence proof, constraint check, floorplan check
and scan shift, and the top's synthesis with its equivalence proof and
constraint check. The top's function checks, the lane's testbench and the rest
run side by side, each pinned to its own share of the CPUs in `CPUS`. From a
clean clone of commit `8ca812f` it passed in 20.1 minutes on 8 CPUs with an
empty home folder (15.7 minutes on a quieter machine, and 26.5 minutes before
the split, `runs/landing-check.rst`). With the longer `trst_n` sweep and the
capture run, a clean clone of `d3de19a` passed in 32.7 minutes on 7 CPUs while
the sign-off run held the other 8, and a clean clone of `d4b9df7` in 33.3
minutes on the same 7 CPUs. Both are over the 20 minutes aimed at: the top's
mutants check alone takes about 16 minutes there.
`make antenna-self-test` repeats the strict antenna check's own test on three
small layouts (`runs/antenna-self-test.rst`).

`make signoff` (outside CI) rebuilds both levels to GDS, runs the sign-off
command on each, then flat timing, skew and hold share, the four-state reset
check, the scan shift at lane level and flat and BIST with injected faults on
the final netlists, and the strict antenna deck on the top's GDS; `make -k
signoff` goes on past a failing step.

`make help` lists the stages of each level (`lane-place`, `lane-route`,
`top-place` and so on), and `make lane-picture top-picture` draws both levels
after placement and after routing into `build/pictures`.
