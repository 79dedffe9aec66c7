Changes in metal only on the base of release 2.0.1
==================================================

Both rehearsed changes were tried on 2.0.1's release build, the build of
the release run of ``576d5b0``, in that run's own work tree, with
``make metal-change``, ``make metal-change-xor`` and ``make
metal-change-equivalence`` on CPUs 8 to 14 with 7 threads. The edit lists and
patches are those of ``tests/cases`` as they ran on 2.0's base
(``metal-change-2.0.rst``). No sign-off of either level was run on these
changes.

``version2`` (the IDCODE from version 1 to version 2, top only) applies
unchanged. Its references found the two bit nets on the new top, and the
stage logged::

    metal: 4 edits touch 4 nets: _06599_ _06831_ _06603_ _06828_
    [INFO DRT-0199]   Number of violations = 0.
    metal: 86335 cells, every one with the base's master, location and orientation
    metal: 0 spare cells used:

The base-layer XOR passed at both levels (``base_xor: PASS``), and the
equivalence proved both levels' final netlists equal to the patched RTL
(``Verdict: EQUIVALENT``, lane and top).

``lane_sticky`` does not apply to 2.0.1. Its RTL patch also carries the
interface's line on LANE_STATUS bit [7], and that hunk no longer applies,
since the interface now says what bits [6:0] count in other words. With the
hunk brought up to date, the stage refused the edit list on the new lane::

    metal: lane.edits:21: @u_cfg.cfg_rdata[7]/D<A2 is net net3836
    metal: lane.edits:26: u_cfg.cfg_rdata[7]/D<A2 is _08794_/A2
    FLOW FAIL: lane.edits:32: sg13g2_buf_1 rebuffer3864 has no pin D

The reference ``@u_cfg.cfg_rdata[6]/D<A<D<A<A1`` walks back from the status
flop through the read multiplexer, and on 2.0.1's lane, whose repair now
sizes for the slew bound, a repair buffer stands where 2.0's lane had the
status select. The references name pins of registers, so they survive
renaming, but not a new buffer on the walked path. ``lane_sticky`` as it
stands runs on 2.0's build (a clean clone of ``v2.0``), and a change like
it on 2.0.1 needs its walk written again for that lane. The corrected hunk
was not kept: ``tests/cases`` holds the change as it ran on 2.0.
