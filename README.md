# gahnite-acl

gahnite-acl is the multi-pass ACL classification engine of an automotive
Ethernet switch, built in IHP SG13G2. Releases 2.0 and 2.0.1 run the core clock at
150 MHz (6.666 ns); releases 1.0 and 1.1 ran it at 133 MHz (7.5 ns). Four lane
partitions (`acl_lane`, one for each 10 Gb/s port group) take 64-bit key
descriptors and classify each in up to eight passes over a hashed two-way rule
table. The shared top (`acl_top`) applies the lanes' counter and policer
updates in grant order, returns 32-bit actions, carries the 528-bit frame bus
through exactly two register stages, and holds AHB-Lite configuration, an
IEEE 1149.1 TAP and March C- BIST of all 19 SRAMs. The lane is hardened once
and placed four times, and the chip places `acl_top` as one hard block.

<img src="runs/acl_top/final-2.0.1.png" width="480" alt="acl_top of release 2.0.1 after routing: the four lanes, the spine's three memories, the two frame-bus stages, the update pipeline's flops and the spare cell groups among the placed cells, without wires or the supply grid">

## Release 2.0.1

Release 2.0.1 (commit `ceeb20a`, tag `v2.0.1`) repairs release 2.0 on the
same outline, pins, logic and identity (IDCODE 0x1AC1_5001, ID 0x0AC1_5100),
at 150 MHz. What changed from 2.0:

- the lane's configuration assertion checks only the request's own state, so a legal request during the post-reset clear no longer fires it; the lane configuration test (`tests/lane_cfg`, in `make ci` and `make signoff`) failed 964 times on the old assertion and passes now; synthesis leaves assertions out, so the netlists are unchanged;
- the lane's SRAM Liberty comes from the kit, whose read data outputs carry 0.064 pF; the sign-off configurations no longer list `A_DOUT` under `[[timing.macro_pin]]`, so sign-off holds them to 64 fF (worst 20.9 fF);
- the lane's IR feed points are the crossings of the top's TopMetal2 straps with the lane's straps as built (112.85 um pitch on the 560-um spine), written by `make lane-feed` and held to the top's floorplan by `make lane-feed-check` in `make signoff`;
- the lane's clock sinks are fixed once its tree is built, and its layout keeps slews under 0.75 ns, which the lane needed once its SRAM views changed (`runs/release-2.0.1.rst`); the top's ECO repairs slew and load with a fifth of each limit in hand, the scan enable's tree included;
- the top's floorplan stage logs the channel between the lane columns and the margins and fails on a margin under 20 um; the channel stays 40.32 um, open below;
- the documents' corrections: the short-frame rate as a limit with a measured lower bound (`runs/throughput-short-frames.rst`), the BIST report lead (53.3 ns), BIST and reset bounds counted from port events, lane capacity, LANE_STATUS, profile writes during traffic and slower clocks.

A clean clone of `576d5b0` passed `make signoff` in 3,703 s with both levels
SIGNOFF PASS and every own check passing, on CPUs 0 to 7, with `--record`,
whose figures `ceeb20a` commits; `make handoff` and `make handoff-check`
passed after it, both abstracts equal to 1.0's and every row of the top's
timing views within 18 ps of flat timing (`runs/release-2.0.1.rst`).
`ceeb20a` adds records and documents only: of what the build and sign-off
read, it changes the recorded figures and the wording of one open row. A
clean clone of `ceeb20a` passed `make signoff` again in 3,339 s with the
record check comparing against those figures at both levels and the same
final layouts to the byte.

## Release 2.0

Release 2.0 (commit `be61e40`, tag `v2.0`, the release run of a clean clone of
`5209be1`, `runs/release-2.0.rst`) is the 150 MHz grade: a new base of the
same block on 1.0's outline, pins and obstructions, with `clk` at 6.666 ns set
once in `constraints/core_clock.sdc`, the capture reset held by a test
procedure, no RTL change for timing (`runs/trial-6666.rst`), its own identity,
spare groups along the lane's rule ways' channel and two delay cells ahead of
the TAP start's synchronizer. Both rehearsals of a change in metal were made
on its base and passed the stage, XOR, equivalence and both levels' sign-off
(`runs/metal-change-2.0.rst`). Their edit lists and patches stay in
`tests/cases` (`version2`, `lane_sticky`) and run on 2.0's build, a clean
clone of `v2.0` built with `make signoff`. On 2.0.1's build `version2` passed
the stage, XOR and equivalence again, and `lane_sticky`'s edit list reaches a
repair buffer on the new lane, so it runs at `v2.0` only
(`runs/metal-change-2.0.1.rst`).

Release 1.1 (commit `274448d`, tag `v1.1`) and release 1.0 (commit
`a3a9776`, tag `v1.0`) stay buildable from their commits: a clean clone
checked out at `v1.1` builds and signs off 1.1 at 7.5 ns with `make signoff`
as its own README says (`runs/release-274448d.rst`, `runs/release-a3a9776.rst`).

## Targets and results

Every figure below comes from the release run of `576d5b0` (`runs/release-2.0.1.rst`)
unless its row names another run. "Lane" and "top" are the sign-off command's
runs of each level, "flat" the project's own flat timing of the top with its
four lanes (`flow/signoff/run.sh`). The core clock is 6.666 ns in `func`,
`capture`, `bist` and `tap` at both levels, as the sign-off command's own
constraints read it in every mode.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 6.666 ns at slow, 1.08 V, 125 C, 5% OCV, all five modes | lane +0.069 ns; top +0.117 ns; flat +0.083 ns | lane; top; flat |
| hold | ≥ 0 at every corner | lane +0.073 ns; top +0.086 ns; flat +0.082 ns (fast) | lane; top; flat |
| lane throughput, four-pass 64-byte frames | ≥ 14.9 Mpps (18.75 at 150 MHz) | 18.752 Mpps (every lane) | testbench `workload` |
| BIST of 19 SRAMs | within 25,000 core cycles | 17,959 (testbench); 17,961 on the final netlists | testbench `bist`; BIST check |
| cells per lane (planned 17,000, `INGRESS_DEPTH` 4 to 12) | at most 1.5 × the locked 34,000 | 10,135 at depth 12 | lane `size` |
| outline | lane ≤ 1,140,000 um2, top ≤ 6,300,000 um2; pins as in 1.0 | lane 1,130,498 um2, top 6,286,797 um2; both abstracts' outline, pins and obstructions as 1.0's | lane and top `goals`; hand-off read-back |
| channel between the lane columns | at most 40 um | 40.32 um (open, `top_channel`); margins 20.16 um west and east, 22.68 um south, 20.00 um north | top floorplan stage |
| hold buffers | under 10% of cell area | lane 2.38%, top 4.08% | flat (hold share) |
| core skew across partitions | ≤ 0.8 ns | 0.212 ns (slow), 0.119 ns (fast) | flat (partition skew) |
| scan | 16 chains, longest within 2% of shortest | 16 chains of 1,075 or 1,076 flops (0.09%), spare flops included, shifted through on the final netlists, lane and flat | scan check |
| static IR drop and power at 150 MHz | lane 0.6%, top 1.0% of the supply | lane 0.293% (VSS, the worse rail; fed at the top's TopMetal2 crossings) at 26.83 mW (2.0: 0.264% at the old points, 26.58 mW; 1.1: 24.27 mW at 133 MHz); top 0.208% at 160.5 mW (2.0: 158.5 mW; 1.1: 144.6 mW) | lane; top |
| SRAM read data load | the kit's 64 fF | 20.9 fF (typical corner), 18.9 fF (fast) | lane `electrical` |
| DRC and LVS | clean | lane and top 0 markers (862 rules), LVS clean; strict antenna deck 0 markers on the merged GDS; density not checked (no fill in the block) | lane; top; strict antenna check |
| TAP start window | 1.25 ns for the cells on each side of the sampling edge | tightest side 1.125 ns of slack beyond it (slow) | TAP window check |
| testbench coverage | 90% of lines and branches | lane 100% and 100%; top 99.2% lines (1,133 of 1,142), 99.4% branches (521 of 524) | lane; top `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26 of 30, 19 of 20; top 30 of 30, 19 of 20 | lane; top `mutants` |
| spare cells | groups within about 100 um of every cell, about 2% of cell area | lane 34 groups, 2.43%; top 36 groups, 2.55%; 637 lane and 1,007 top cells beyond 100 um | final stages' spare report |
| timing views of the top | each interface within 20 ps of flat timing | all 120 rows within 18 ps (setup) and 13 ps (hold); the widest on the four descriptor ready outputs at the slow corner | hand-off read-back |

## Status

Closed in 1.0 and 1.1 and kept: specification, interface, design review and
integration notes (`doc/`), reference model, RTL of both levels and the
testbench; both levels to GDS in all five modes; the own checks on the final
netlists; the hand-off views and their read-back; spare cells, the IDCODE
version field and the stage for changes in metal; the landing check.

Closed in 2.0: the core clock at 6.666 ns at both levels, flat and in the
testbench's runs, defined once; the trial of the first build by class of
paths (`runs/trial-6666.rst`), which called for no RTL change; the capture
reset by test procedure; 2.0's own IDCODE and ID; the lane's spare groups
along the rule ways' channel; the TAP start window at 6.666 ns; edit lists
that find their nets by pins; both rehearsals of a change in metal on 2.0's
base (`runs/metal-change-2.0.rst`); the later design review (DR-S1 to DR-S5
and the minor cases, `doc/design_review.rst`).

Closed in 2.0.1: the lane's configuration assertion and its test; the SRAM
read data outputs held to the kit's 64 fF; the lane's IR feed points from the
top's grid; the document corrections listed above.

Open (`signoff/pending` and above):
- the channel between the lane columns is 40.32 um against the required 40 um: with either column moved by one site the top's router left 378 to 414 violations over lane 1, or the top's ECO a setup miss of 0.261 ns (`top_channel`, `runs/top-channel.rst`);
- on 2.0.1's base only `version2` was made again, through the stage, XOR and equivalence but no sign-off, and `lane_sticky` would need its edit list written again for the new lane (`runs/metal-change-2.0.1.rst`);
- the locked testbench's TAP sweep meets only two sampling positions in a core period at 6.666 ns, so a third of the period is never swept (`bench_tap_sweep_positions`);
- the spare groups' cover: 637 lane and 1,007 top cells beyond 100 um of a group (`spare_cover`);
- five of the lane's mutants that change no output of the top (`bench_lane_mutant_survivors`) and the BIST engine's background load (`bench_bist_background_load`), as in 1.0;
- the short-frame rate's floor of 0.14 frames per cycle is a margin under the lowest measured rate on the RTL, not a bound derived from the arbiter, and its bench is not in `make ci` or `make signoff`;
- metal density, which sign-off did not check: the block has no fill, which is left to the chip;
- the GDS merge moves the lanes off the die when the lane's abstract is given by an absolute path (`flow/common/merge_gds.py`), so builds and changes in metal must use the relative build folders that make gives them;
- no rehearsal repaired hold in metal with the spare delay cells, so the hold one group can repair is the specification's estimate, and the stage's refusal on an antenna violation was not seen on a real layout;
- flat timing allows 5 drivers without parasitics and the release layout has exactly 5;
- the own probe of 1.1 on six strap-adjacent edge inputs (up to 0.033 ns per port between view and flat timing) was not repeated on 2.0 or 2.0.1; the rows of the read-back stay within their 20 ps.

The RTL was frozen at commit `89349aa`. Six changes followed it, each with
its reason in the specification (section RTL freeze): the TAP's `tdo_en` and
its falling-edge updates, the scheduler's in-flight assertions (DR-5), the
result queues' ring words numbered from 0 for the rtl check, the IDCODE
version field set in metal, 2.0's identity, and the lane configuration
assertion of 2.0.1.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, and `common/` for the SRAM, clock gate and synchronizer wrappers |
| `model/` | transaction-level reference model, used by the testbench |
| `tb/` | self-checking top-level testbench and the SRAM models with their fault hook |
| `tests/` | own checks: four-state reset check (`xcheck`), scan shift (`scan`), BIST with injected faults (`bist`), configuration requests through a lane's post-reset clear (`lane_cfg`), strict antenna deck (`antenna`), rate of one- to eight-pass frames in the top (`throughput`, record in `runs/throughput-short-frames.rst`); `cases/` holds faulty copies of the RTL, as patches, that the testbench was seen to fail on, the two rehearsed changes in metal (patches and edit lists) and the edit lists that the stage in metal must refuse; `base_xor/` builds the XOR check's bad layouts. No test input is taken from elsewhere. |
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
four-state reset check, BIST with injected faults, the lane configuration
test, the lane's flow through global placement with its equivalence proof,
constraint check, floorplan check and scan shift, and the top's synthesis
with its equivalence proof and constraint check. The top's function checks,
the lane's testbench and the rest run side by side, each pinned to its own share of the CPUs in `CPUS`. A clean
clone of `3a419c9`, with release 1.0's records, passed in 418 s on CPUs 0
to 7 with an empty home folder, and a clean clone of `221fc13`, with the 1.1
work, in 510 s on CPUs 8 to 14, one of `0baa26f`, with candidate `949fec1`'s records, in 532 s on CPUs 0 to 7, one of `274448d`, release 1.1, in 624 s on CPUs 8 to 14 beside the release run, one of `e3df21e`, with its records, in 513 s on CPUs 0 to 7, one of `975a73d`, with release 2.0's records, in 2,014 s on CPUs 8 to 14 shared with two sign-off runs, one of `576d5b0`, release 2.0.1's build, in 675 s on CPUs 8 to 14 beside its release run, and one of `c4d4f8b`, with its records, in 596 s (`runs/landing-check.rst`). `make antenna-self-test`, `make
tap-window-self-test`, `make handoff-self-test`, `make metal-xor-self-test`,
`make metal-change-self-test` and `make metal-change-equivalence-self-test`
repeat the own checks' tests on bad inputs, as do `make lane-feed-self-test` for the lane's feed points and `make period-check-self-test` for the check that holds the design descriptions' clock period to `constraints/core_clock.sdc` (`make period-check`, the first step of `make ci` and `make signoff`). `make path-classes` lists the setup paths of each level's placed stage by class, as the trial of the 150 MHz grade did (`runs/trial-6666.rst`).

`make signoff` (outside CI) rebuilds both levels to GDS, runs the sign-off
command on each, then flat timing, skew and hold share, the TAP window check,
the four-state reset check, the scan shift at lane level and flat and BIST
with injected faults on the final netlists, the lane configuration test on
the RTL, the check of the lane's feed points against the top's floorplan,
and the strict antenna deck on the top's GDS; `make -k signoff`
goes on past a failing step. `make handoff` then writes the hand-off folders
under `build/handoff`, and `make handoff-check` reads them back
(`doc/integration.rst`, section Hand-off views).

`make metal-change CHANGE=NAME BASE=BUILD` applies the change folder
`tests/cases/NAME` (RTL and testbench patches, an edit list for each level)
to a release build, and `make metal-change-xor`, `metal-change-equivalence`,
`metal-change-logic`, `metal-change-signoff` and `metal-change-checks` check
it (`doc/metal_changes.rst`).

`make help` lists the stages of each level (`lane-place`, `lane-route`,
`top-place` and so on), and `make lane-picture top-picture` draws both levels
after placement and after routing into `build/pictures`.
