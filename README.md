# gahnite-acl

gahnite-acl is the multi-pass ACL classification engine of an automotive
Ethernet switch, built in IHP SG13G2 for a 133 MHz core clock. Four lane
partitions (`acl_lane`, one for each 10 Gb/s port group) take 64-bit key
descriptors and classify each in up to eight passes over a hashed two-way rule
table. The shared top (`acl_top`) applies the lanes' counter and policer
updates in grant order, returns 32-bit actions, carries the 528-bit frame bus
through exactly two register stages, and holds AHB-Lite configuration, an
IEEE 1149.1 TAP and March C- BIST of all 19 SRAMs. The lane is hardened once
and placed four times, and the chip places `acl_top` as one hard block.

<img src="runs/acl_top/final.png" width="480" alt="acl_top after routing: the four lanes, the spine's three memories, the two frame-bus stages and the update pipeline's flops among the placed cells, without wires or the supply grid">

## Release 1.0

Release 1.0 is commit `a3a9776` (tag `v1.0`). **Both levels are signed off:**
`make signoff` from a clean checkout of that commit ended SIGNOFF PASS on
`acl_lane` (30 checks) and on `acl_top` (31 checks), and every one of the
project's own checks passed. The sign-off command's release bars
(`--release`) pass on both levels of the same build. It took 3,136 s (52 minutes) on CPUs 8 to 14
with 8 threads. `make handoff` then built the hand-off views of both levels
in 45 s. Their read-back, `make handoff-check`, passes every check but one:
the top's timing views come within 15 ps of flat timing on every interface in
every mode, except the test inputs in function, bist and tap, which stay open
(below). The run is recorded in `runs/release-a3a9776.rst` and the hand-off
in `runs/handoff.rst`. Later commits add records and documents only, and
change none of the files that the build or the checks read.

## Targets and results

Every figure below comes from that run of `a3a9776`. "Lane" and "top" are
the sign-off command's runs of each level, "flat" the project's own flat
timing of the top with its four lanes (`flow/signoff/run.sh`).

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 5% OCV, all five modes | lane +0.273 ns; top +0.093 ns; flat +0.100 ns | lane; top; flat |
| hold | ≥ 0 at every corner | lane +0.072 ns; top +0.082 ns; flat +0.069 ns (fast) | lane; top; flat |
| lane throughput, four-pass 64-byte frames | ≥ 14.9 Mpps | 16.667 Mpps (every lane) | testbench `workload` |
| BIST of 19 SRAMs | within 25,000 core cycles | 17,958 (testbench); 17,967 on the final netlists | testbench `bist`; BIST check |
| cells per lane (planned 17,000, `INGRESS_DEPTH` 4 to 12) | at most 1.5 × the locked 34,000 | 10,175 at depth 12 | lane `size` |
| outline at RTL freeze | lane ≤ 1,140,000 um2, top ≤ 6,300,000 um2 | lane 1,130,498 um2, top 6,286,797 um2 | lane and top `goals` |
| hold buffers | under 10% of cell area | lane 2.79%, top 1.75% | flat (hold share) |
| core skew across partitions | ≤ 0.8 ns | 0.046 ns (slow), 0.028 ns (fast) | flat (partition skew) |
| scan | 16 chains, longest within 2% of shortest | 16 chains of 1,064 or 1,065 flops (0.09%), shifted through on the final netlists, lane and flat | scan check |
| static IR drop | lane 0.6%, top 1.0% of the supply | lane 0.19% (VDD), 0.23% (VSS) at 22.79 mW; top 0.168% (VDD), 0.165% (VSS) at 136.9 mW, the lanes at 22.79 mW each | lane; top |
| DRC and LVS | clean | lane and top 0 markers (862 rules, the kit's main and extra decks), LVS clean; strict antenna deck 0 markers (31 rules) on the merged GDS; density not checked (no fill in the block) | lane; top; strict antenna check |
| TAP start window | 1.25 ns for the cells on each side of the sampling edge | tightest side 0.282 ns of slack (slow) | TAP window check |
| testbench coverage | 90% of lines and branches | lane 100% and 100%; top 99.2% lines (1,132 of 1,141), 99.4% branches (519 of 522) | lane; top `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26 of 30, 19 of 20; top 30 of 30, 19 of 20 | lane; top `mutants` |
| timing views of the top | each interface within 20 ps of flat timing | 11 of 12 interface rows within 15 ps in every mode; test inputs +0.603 ns (slow) in function, bist and tap | hand-off read-back |

## Status

Closed:
- specification, interface, design review and integration notes (`doc/`), reference model, RTL of both levels, and the testbench, whose runs pass on the RTL and, at gate level, on the final netlists of both levels;
- both levels from floorplan to GDS with constraints for all five modes, each SIGNOFF PASS in one clean rebuild;
- the project's own checks on the final netlists: flat timing in all five modes at the slow and fast corners, skew across partitions, hold share, the TAP start window, scan shift through all 16 chains at lane level and flat, the four-state reset check, BIST with injected faults, and the strict antenna deck on the merged GDS;
- the hand-off views (`make handoff`): GDS, LEF, Liberty at three corners, netlists, SPEF, self-contained SDC of every mode, the scan chain order and a manifest, for both levels;
- the TAP's `tdo_en` and falling-edge updates, with the `trst_n` window of the BIST start given from the core's sampling edge and swept by the testbench (`runs/acl_top/tap-sweep.rst`);
- the landing check at 7 to 9 minutes (`runs/landing-check.rst`).

Open (`signoff/pending`):
- the top's timing views on the test inputs: one path, `scan_in[6]` into the scan input of an `hclk` register under a crossing exception without clock latency, which no timing view can hold (`handoff_view_test_inputs`);
- five of the lane's mutants (4, 8, 12, 13, 101) that change no output of the top in any run, each with its reason (`bench_lane_mutant_survivors`, `runs/acl_lane/mutant-tests.rst`);
- the BIST engine's background load, which no run can show (`bench_bist_background_load`, the top's control survivor);
- metal density, which sign-off did not check: the block has no fill, which is left to the chip.

The RTL was frozen at commit `89349aa`. Three changes followed it, each with
its reason in the specification (section RTL freeze): the TAP's `tdo_en` and
its falling-edge updates, the scheduler's in-flight assertions (DR-5), and the
result queues' ring words numbered from 0 for the rtl check.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, and `common/` for the SRAM, clock gate and synchronizer wrappers |
| `model/` | transaction-level reference model, used by the testbench |
| `tb/` | self-checking top-level testbench and the SRAM models with their fault hook |
| `tests/` | own checks: four-state reset check (`xcheck`), scan shift (`scan`), BIST with injected faults (`bist`), strict antenna deck (`antenna`); `cases/` holds faulty copies of the RTL, as patches, that the testbench was seen to fail on. No test input is taken from elsewhere. |
| `constraints/` | SDC of both levels, one file for each mode (`func`, `shift`, `capture`, `bist`, `tap`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts of each level, the own timing checks (`signoff/`) and the hand-off (`handoff/`) |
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
run side by side, each pinned to its own share of the CPUs in `CPUS`. A clean
clone of `e95ff7a`, which holds this release's testbench, passed in 518 s
(8.6 minutes) on CPUs 8 to 14 with an empty home folder while the release
candidate's sign-off held the other CPUs, a clean clone of `e0191cc` in 406 s
on CPUs 0 to 7, and a clean clone of `3a419c9`, with this release's records,
in 418 s on CPUs 0 to 7 (`runs/landing-check.rst`). `make antenna-self-test`,
`make tap-window-self-test` and `make handoff-self-test` repeat the own
checks' tests on bad inputs.

`make signoff` (outside CI) rebuilds both levels to GDS, runs the sign-off
command on each, then flat timing, skew and hold share, the TAP window check,
the four-state reset check, the scan shift at lane level and flat and BIST
with injected faults on the final netlists, and the strict antenna deck on
the top's GDS; `make -k signoff` goes on past a failing step. `make handoff`
then writes the hand-off folders under `build/handoff`, and `make
handoff-check` reads them back (`doc/integration.rst`, section Hand-off
views).

`make help` lists the stages of each level (`lane-place`, `lane-route`,
`top-place` and so on), and `make lane-picture top-picture` draws both levels
after placement and after routing into `build/pictures`.
