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

![acl_top routed, with its four lanes](runs/acl_top/final.png)

## Targets and results

Figures come from the layout that the scripts of commit `c2e381b` build and
from the runs named. "Lane sign-off" is the lane's whole sign-off run on its
current GDS, which passed (`runs/acl_lane/signoff-pass.txt`); "top sign-off"
is the top's complete whole run on commit `4931e12`
(`runs/acl_top/signoff-full.rst`, status lines in
`runs/acl_top/signoff-whole.txt`); "flat" is the project's own flat timing of
the top with its four lanes (`flow/signoff/run.sh`). `runs/runs.rst` lists the
runs of both levels.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 5% OCV, all five modes | lane +0.273 ns; top +0.094 ns (capture), +0.231 ns (func); flat +0.137 ns | lane sign-off; top sign-off; flat |
| hold | ≥ 0 at every corner | lane +0.072 ns; top +0.087 ns; flat +0.069 ns (fast) | lane sign-off; top sign-off; flat |
| lane throughput, four-pass 64-byte frames | ≥ 14.9 Mpps | 16.667 Mpps (every lane) | testbench `workload` |
| BIST of 19 SRAMs | within 25,000 core cycles | 17,958 (testbench); 17,967 on the final netlists | testbench `bist`; BIST check, final netlists |
| cells per lane (planned 17,000, `INGRESS_DEPTH` 4 to 12) | at most 1.5 × the locked 34,000 | 10,175 at depth 12 | lane sign-off `size` |
| hold buffers | under 10% of cell area | lane 2.79%, top 1.53% | flat (hold share) |
| core skew across partitions | ≤ 0.8 ns | 0.085 ns (slow), 0.018 ns (fast) | flat (partition skew) |
| scan | 16 chains, longest within 2% of shortest | 16 chains of 1,064 or 1,065 flops (0.09%), shifted through on the final netlists | scan check, final netlists |
| static IR drop | lane 0.6%, top 1.0% of the supply | lane 0.19% (VDD), 0.23% (VSS); top 0.165% (VDD), 0.178% (VSS, 2.13 mV) at 137.9 mW, the lanes at 22.79 mW each | lane sign-off; top sign-off |
| DRC and LVS | clean | lane 0 DRC markers, LVS clean; top 0 DRC markers (main and extra decks, 862 rules), LVS clean, 0 markers of the strict antenna deck; density not checked (no fill in the block) | lane sign-off; top sign-off; strict antenna check (build/antenna/top) |
| testbench coverage | 90% of lines and branches | 98.8% lines, 97.7% branches with the `trst_n` sweep (98.7%, 97.1% in the whole run) | partial run of bench, coverage, mutants and gatesim on `e559971` (build/lead/top_sweep) |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | top sign-off `mutants`; the same in build/lead/top_sweep |

## Status

**Not signed off as a whole.** Both levels are routed to GDS from a clean
build of the committed scripts, and each has had a whole sign-off run.

- The lane (`acl_lane`) ends SIGNOFF PASS, 30 checks, on its current GDS
  (`runs/acl_lane/signoff-pass.txt`).
- The top (`acl_top`) ends SIGNOFF OPEN in a complete whole run on commit
  `4931e12` (`runs/acl_top/signoff-whole.txt`): 30 checks pass, DRC and LVS
  among them, and the only open one is the rtl check, which numbers the result
  queues' bits differently from the netlist. That item is pending with a
  reason that starts with "tool:" (`signoff/pending`); it failed the same way
  when run again on its own, and the project's own equivalence proof of the
  top's netlist against its RTL (`make top-equivalence`) stands in.

The RTL is frozen at commit `89349aa` (see the specification, section RTL
freeze).

Closed:
- specification, interface, design review (DR-1 to DR-19) and integration notes (`doc/`), reference model, RTL of both levels, and the testbench, whose runs pass on the RTL and, at gate level, on the final netlists of both levels; its `tap` run sweeps `trst_n` over every `tck` cycle of the BIST start through the TAP;
- constraints for all five modes at both levels;
- both levels from floorplan to GDS: the lane's grid and scan, the top's 560-um spine with the frame bus pinned below the memory row (DR-19), the core reset's buffer tree, the clock tree balanced to the lanes, routing with 0 violations and 0 antenna nets, and an ECO on sign-off's corner wires;
- the project's own checks on the final netlists: flat timing of the top with its lanes in all five modes at the slow and fast corners, skew across partitions, hold share, scan shift through all 16 chains (with the chain order as a hand-off file, `runs/acl_top/scan_chains.tsv`), the four-state reset check and BIST with injected faults;
- DR-1: the top's IR run carries the lanes' current through their TopMetal1 straps;
- `make signoff`, which rebuilds both levels to GDS and runs the sign-off command and the own checks; coverage, the top's equivalence proof and the strict antenna check's own test in CI.

- the strict antenna check (`tests/antenna/run.sh`): the kit's antenna deck, derived at run time so that a diode counts only from the metal that joins it; 0 markers on the top's merged GDS, and in CI it passes a short wire and fails a long one and a diode that only Metal2 joins.

Open:
- the sign-off rtl check of the top, which numbers the result queues' bits differently from the netlist (`signoff/pending`, a row whose reason starts with "tool:");
- the testbench items listed in `signoff/pending` (DR-5's issue rule seen only at the ports, the half `tck` cycle inside Update-DR that the `trst_n` sweep does not probe, no capture-mode test of the clock gates, the BIST engine's background load that no run can show);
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
and scan shift, the top's synthesis with its equivalence proof and
constraint check, and the strict antenna check on three small layouts. From a clean clone of commit `444aae1` it passed in 26.5
minutes on 7 threads, with an empty home folder (`788b0dc`, before the
`trst_n` sweep, took 20.4 minutes on 8).

`make signoff` (outside CI, several hours) rebuilds both levels to GDS, runs
the sign-off command on each, then flat timing, skew and hold share, the
four-state reset check, the scan shift at lane level and flat and BIST with
injected faults on the final netlists, and the strict antenna deck on the
top's GDS; `make -k signoff` goes on past a
failing step.

`make help` lists the stages of each level (`lane-place`, `lane-route`,
`top-place` and so on).
