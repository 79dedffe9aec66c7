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

Figures come from commit `e6eef69` and the runs named. "Lane sign-off" is the
whole sign-off run of the routed lane (`runs/acl_lane/signoff-full.rst`), which passed; the
top's runs are in `runs/acl_top/runs.rst`, and `runs/runs.rst` lists both.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 5% OCV, all five modes | lane +0.273 ns; top +0.124 ns at placement, −0.550 ns routed and extracted | lane sign-off; top runs |
| hold | ≥ 0 at every corner | lane +0.072 ns (fast); top +0.010 ns routed and extracted | lane sign-off; top runs |
| lane throughput, four-pass 64-byte frames | ≥ 14.9 Mpps | 16.667 Mpps (every lane) | testbench `workload` |
| BIST of 19 SRAMs | within 25,000 core cycles | 17,961 | testbench `bist`; BIST check on the placed netlists: 17,967 |
| cells per lane (planned 17,000, `INGRESS_DEPTH` 4 to 12) | at most 1.5 × the locked 34,000 | 10,175 at depth 12 | lane sign-off `size` |
| hold buffers | under 10% of cell area | lane 2.8%, top 1.3% | lane flow; top clock tree |
| core skew across partitions | ≤ 0.8 ns | 0.087 ns (slow), 0.069 ns (fast) | top flow, routed and extracted |
| scan | 16 chains, longest within 2% of shortest | 16 chains of 1,064 or 1,065 flops (0.09%) | scan check on the placed top |
| static IR drop | lane 0.6%, top 1.0% of the supply | lane 0.19% (VDD), 0.23% (VSS); top 0.91% and 0.99%, estimate | lane sign-off; top trial placement |
| DRC and LVS | clean | lane: 0 DRC markers, LVS clean; top: router 0 violations, 199 antenna nets left, decks not run | lane sign-off; top runs |
| testbench coverage | 90% of lines and branches | 96.6% lines, 95.2% branches | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | CI |

## Status

**Not signed off as a whole.** The lane (`acl_lane`) is routed to GDS, and its
whole sign-off run ends SIGNOFF PASS (30 checks, `runs/acl_lane/signoff-pass.txt`). The top (`acl_top`) is placed on the lane's own
views, its clock tree is balanced to the lanes, and it is routed and merged to
GDS, but it misses setup by 0.550 ns and has had no sign-off run.

Closed:
- specification, interface and design review (`doc/`), reference model, RTL of both levels, and the testbench, whose 11 runs pass on the RTL and on the lane's netlists;
- constraints for all five modes at both levels; the early constraint check passes at both levels;
- the lane from floorplan to GDS and abstract views, with its scan chains, clock gates and the power grid of the plan;
- the top's floorplan (a 480 um spine, see design review DR-19), placement within the trial target in every mode, clock tree, routing and GDS merge;
- the project's own checks: four-state reset check, scan shift through all 16 chains, BIST with injected faults, flat timing, skew across partitions and hold-buffer share.

Open:
- the top's setup miss of −0.550 ns (func, capture, tap), on the counter memory's read path into the BIST compare and on the paths from `u_cfg.memop_req` and `u_bist.bist_stop` into the lane input buffers; the first has an RTL fix (read data registered at the memory pins) that the routed top does not yet contain;
- 199 antenna nets at the top, its sign-off run, DRC and LVS, and a rebuild of the routed top from a clean build with the committed scripts;
- flat timing on the routed top (the last flat run used estimated top wires, and is no pass);
- the testbench items listed in `signoff/pending` (DR-5's issue rule seen only at the ports, no `trst_n` sweep over the BIST start, no capture-mode test of the clock gates);
- RTL freeze, and `make signoff` from a clean checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, and `common/` for the SRAM, clock gate and synchronizer wrappers |
| `model/` | transaction-level reference model, used by the testbench |
| `tb/` | self-checking top-level testbench and the SRAM models with their fault hook |
| `tests/` | own checks: four-state reset check (`xcheck`), scan shift (`scan`), BIST with injected faults (`bist`) |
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

It runs the lock, design, testbench and mutation checks, the four-state reset
check, BIST with injected faults, the lane's flow through global placement with
its equivalence proof, constraint check, floorplan check and scan shift, and the
top's constraint check on its synthesized netlist.

`make help` lists the stages of each level (`lane-place`, `lane-route`,
`top-place` and so on).
