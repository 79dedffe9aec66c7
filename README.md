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

<img src="runs/acl_top/final-949fec1.png" width="480" alt="acl_top of release 1.1 (the layout of 949fec1) after routing: the four lanes, the spine's three memories, the two frame-bus stages, the update pipeline's flops and the spare cell groups among the placed cells, without wires or the supply grid">

## Release 1.1

Release 1.1 (commit `274448d`, tag `v1.1`) makes the block ready for changes in metal only:
both levels carry groups of spare cells, the IDCODE's version field is set by
tie cells (1.1 reads version 2, 0x2AC1_0001), and `make metal-change` applies
a change in metal to a release build and checks it. Outline, pins and
obstructions of both levels stay as in 1.0, and `make handoff-check` holds
each abstract to 1.0's. What changed from 1.0:

- spare cells: 28 groups in the lane and 34 in the top's spine, each with a scan flop on the clock tree and in a chain, the basic gates, two or four delay cells, a diode and their tie cells (`flow/common/spares.tcl`; specification, section Spare cells and changes in metal);
- the IDCODE version from four tie pairs, the one RTL change, with its reason in the specification's RTL freeze section;
- every top scan segment starts on a `clk` flop, so the test inputs are timed against the core clock in every mode, and no run of a clock tree ends on a synchronizer's first stage;
- the top's flow builds the TAP reset's buffer tree by location, feeds each lane's `rst_n` straight from the test bypass, and sets the lanes' clocks 0.2 ns after the top's registers once routed; both floorplans put every pin where 1.0's abstract has it (`runs/spare-cells.rst`);
- every north and south input runs straight down its own TopMetal1 track to a buffer and a diode next to its lane, so that the top's timing views give the chip's driver the load it sees (`flow/acl_top/edge_inputs.tcl`, integration notes); the top's ECO sizes up drivers over their capacitance limit once extracted and buffers registers far out on a clock leaf;
- `make metal-change CHANGE=NAME` with its checks: base layers compared by XOR, equivalence with the changed RTL, the logic group with the frozen layout, both levels' sign-off and the own checks on the change (`doc/metal_changes.rst`).

A clean checkout of `274448d` passed `make signoff`, both levels SIGNOFF
PASS with the record check against the committed figures and every own
check passing, in 3,572 s on CPUs 0 to 7; `make handoff` and `make
handoff-check` passed after it, both abstracts equal to 1.0's and every row
of the top's views within 17 ps of flat timing (`runs/release-274448d.rst`).
The release's layout is that of commit `949fec1`, whose RTL, constraints,
layout flow and sign-off configuration it keeps; its clean run gave the same
figures. Both rehearsals of a
change in metal, IDCODE version 3 in the top and a sticky status bit in a
lane from four spare cells, were made from that layout and passed the stage,
the base-layer XOR, the equivalence proof, both levels' sign-off and every
own check (`runs/metal-change.rst`); they are not released. The candidates
before it, and why each was not released, are in
`runs/release-candidates-1.1.rst`.

Release 1.0 (commit `a3a9776`, tag `v1.0`) is the block's signed-off release,
recorded in `runs/release-a3a9776.rst`.

## Targets and results

Every figure below comes from the release run of `274448d` (tag `v1.1`),
and equals that of `949fec1`'s clean run. "Lane" and
"top" are the sign-off command's runs of each level, "flat" the project's own
flat timing of the top with its four lanes (`flow/signoff/run.sh`).

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 5% OCV, all five modes | lane +0.064 ns; top +0.118 ns; flat +0.012 ns (capture) | lane; top; flat |
| hold | ≥ 0 at every corner | lane +0.067 ns; top +0.035 ns; flat +0.065 ns (fast) | lane; top; flat |
| lane throughput, four-pass 64-byte frames | ≥ 14.9 Mpps | 16.667 Mpps (every lane) | testbench `workload` |
| BIST of 19 SRAMs | within 25,000 core cycles | 17,958 (testbench); 17,967 on the final netlists | testbench `bist`; BIST check |
| cells per lane (planned 17,000, `INGRESS_DEPTH` 4 to 12) | at most 1.5 × the locked 34,000 | 10,175 at depth 12 | lane `size` |
| outline | lane ≤ 1,140,000 um2, top ≤ 6,300,000 um2; pins as in 1.0 | lane 1,130,498 um2, top 6,286,797 um2; both abstracts' outline, pins and obstructions as 1.0's | lane and top `goals`; hand-off read-back |
| hold buffers | under 10% of cell area | lane 3.53%, top 2.09% | flat (hold share) |
| core skew across partitions | ≤ 0.8 ns | 0.253 ns (slow), 0.127 ns (fast) | flat (partition skew) |
| scan | 16 chains, longest within 2% of shortest | 16 chains of 1,073 or 1,074 flops (0.09%), spare flops included, shifted through on the final netlists, lane and flat | scan check |
| static IR drop | lane 0.6%, top 1.0% of the supply | lane 0.265% (worse rail) at 24.27 mW; top 0.182% (worse rail) at 144.6 mW | lane; top |
| DRC and LVS | clean | lane and top 0 markers (862 rules), LVS clean; strict antenna deck 0 markers on the merged GDS; density not checked (no fill in the block) | lane; top; strict antenna check |
| TAP start window | 1.25 ns for the cells on each side of the sampling edge | tightest side 0.104 ns of slack (slow) | TAP window check |
| testbench coverage | 90% of lines and branches | lane 100% and 100%; top 99.2% lines (1,133 of 1,142), 99.4% branches (521 of 524) | lane; top `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26 of 30, 19 of 20; top 30 of 30, 19 of 20 | lane; top `mutants` |
| spare cells | groups within about 100 um of every cell, about 2% of cell area | lane 28 groups, 1.96%; top 34 groups, 2.49%; 1,521 lane and 1,365 top cells beyond 100 um | final stages' spare report |
| timing views of the top | each interface within 20 ps of flat timing | every row within 17 ps (test outputs in shift); test inputs 7 ps, AHB inputs 3 ps (setup) and 5 ps (hold), against 0.087 and 0.037 ns on `17997c8` | hand-off read-back |

## Status

Closed in 1.0 and kept: specification, interface, design review and
integration notes (`doc/`), reference model, RTL of both levels and the
testbench; both levels to GDS in all five modes; the own checks on the final
netlists; the hand-off views; the landing check.

Closed in 1.1: spare cells at both levels with their placement step,
checks and specification; the IDCODE version field, with the testbench and
the BIST bench checking 0x2AC1_0001; the abstracts held to 1.0's by the
hand-off read-back; the test inputs' row of the top's timing views (every
segment starts on `clk`); the scripted stage for changes in metal with its
checks and self-tests; the top's timing views within 20 ps of flat timing at
every interface (the edge inputs on their own TopMetal1 tracks); both
rehearsals of a change in metal on the release's layout, each signed off at
both levels; the later design review (DR-E1 to DR-E7).

Open (`signoff/pending` and above):
- six edge inputs whose track passes a supply strap keep the router's route with a wide rule; an own probe read up to 0.033 ns between their driver's delay against the view and in flat timing, within the rows' limit but over it per port;
- flat timing's capture reset into `u_lane0` meets with 0.012 ns only;
- the spare groups' cover: 1,521 lane and 1,365 top cells beyond 100 um of a group (`spare_cover`);
- five of the lane's mutants that change no output of the top (`bench_lane_mutant_survivors`) and the BIST engine's background load (`bench_bist_background_load`), as in 1.0;
- metal density, which sign-off did not check: the block has no fill, which is left to the chip.
- no rehearsal repaired hold in metal with the spare delay cells, so the hold one group can repair is the specification's estimate; the stage's refusal on an antenna violation was not seen on a real layout, since no rehearsal broke a rule; the rehearsals' edit lists name nets by synthesis's names, which hold only for a build that repeats the release's layout.

The RTL was frozen at commit `89349aa`. Four changes followed it, each with
its reason in the specification (section RTL freeze): the TAP's `tdo_en` and
its falling-edge updates, the scheduler's in-flight assertions (DR-5), the
result queues' ring words numbered from 0 for the rtl check, and the IDCODE
version field set in metal.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, and `common/` for the SRAM, clock gate and synchronizer wrappers |
| `model/` | transaction-level reference model, used by the testbench |
| `tb/` | self-checking top-level testbench and the SRAM models with their fault hook |
| `tests/` | own checks: four-state reset check (`xcheck`), scan shift (`scan`), BIST with injected faults (`bist`), strict antenna deck (`antenna`); `cases/` holds faulty copies of the RTL, as patches, that the testbench was seen to fail on, the two rehearsed changes in metal (patches and edit lists) and the edit lists that the stage in metal must refuse; `base_xor/` builds the XOR check's bad layouts. No test input is taken from elsewhere. |
| `constraints/` | SDC of both levels, one file for each mode (`func`, `shift`, `capture`, `bist`, `tap`) |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing and ECO scripts of each level, the own timing checks (`signoff/`), the hand-off (`handoff/`) and changes in metal only (`metal/`) |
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
clone of `3a419c9`, with release 1.0's records, passed in 418 s on CPUs 0
to 7 with an empty home folder, and a clean clone of `221fc13`, with the 1.1
work, in 510 s on CPUs 8 to 14, one of `0baa26f`, with candidate `949fec1`'s records, in 532 s on CPUs 0 to 7, one of `274448d`, release 1.1, in 624 s on CPUs 8 to 14 beside the release run, and one of `e3df21e`, with its records, in 513 s on CPUs 0 to 7 (`runs/landing-check.rst`). `make antenna-self-test`, `make
tap-window-self-test`, `make handoff-self-test`, `make metal-xor-self-test`,
`make metal-change-self-test` and `make metal-change-equivalence-self-test`
repeat the own checks' tests on bad inputs.

`make signoff` (outside CI) rebuilds both levels to GDS, runs the sign-off
command on each, then flat timing, skew and hold share, the TAP window check,
the four-state reset check, the scan shift at lane level and flat and BIST
with injected faults on the final netlists, and the strict antenna deck on
the top's GDS; `make -k signoff` goes on past a failing step. `make handoff`
then writes the hand-off folders under `build/handoff`, and `make
handoff-check` reads them back (`doc/integration.rst`, section Hand-off
views).

`make metal-change CHANGE=NAME BASE=BUILD` applies the change folder
`tests/cases/NAME` (RTL and testbench patches, an edit list for each level)
to a release build, and `make metal-change-xor`, `metal-change-equivalence`,
`metal-change-logic`, `metal-change-signoff` and `metal-change-checks` check
it (`doc/metal_changes.rst`).

`make help` lists the stages of each level (`lane-place`, `lane-route`,
`top-place` and so on), and `make lane-picture top-picture` draws both levels
after placement and after routing into `build/pictures`.
