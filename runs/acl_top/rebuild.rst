Rebuild of the top from its committed scripts
==============================================

The routed top of the first pass (``5774a2f``, ``routing.rst``) missed setup
by 0.550 ns in that run's timing and predated two RTL changes, so we rebuilt
it from synthesis with the committed scripts, 8 threads on CPUs 0-7. Three
things had to change on the way: the core reset's buffer tree, the spine's
height with the frame bus pins, and an ECO on the extracted wires at
sign-off's corner capacitance.

Input buffers and the reset tree
--------------------------------

The extracted top missed setup on ``u_cfg.memop_req`` through the update
arbiter into the head entry of lane 0's input buffer (1.7 mm, 3.2 ns of wire
and 2.1 ns of buffers). The input buffer now writes and reads its two entries
by pointers, so the grant loads three flops a lane instead of every payload
enable (RTL commit 89349aa).

The first rebuild then missed the capture mode's recovery checks on the core
reset. In capture the reset runs from the ``rst_n`` pin through the test
bypass to about 210 register reset pins and the four lanes' ``rst_n`` pins
within half a cycle, and repair had grown chains of up to 15 small buffers on
it::

     6.360 ^ input external delay
     7.268 ^ _06844_/X (sg13g2_mux2_2)
     ...   15 buffers, 0.10 to 0.36 ns each
     9.584 ^ u_update.u_refill.policer[6]$_DFFE_PP0P_/RESET_B
    -0.399   slack (VIOLATED)

Placement now builds the tree by location ahead of repair
(``flow/acl_top/reset_tree.tcl``): groups of at most eight sinks by halves,
and binary levels above, so that each upper net has one far load and repair
spaces its repeaters evenly. Groups of eight on every level left one
many-load net across the die, which repair again chained.

=========================================  ===========  =========  ==========  ========
Global route, 480-um spine                 func setup   capture    hold fast   Spine H
=========================================  ===========  =========  ==========  ========
reset left to repair                       -0.035       -0.399     +0.077      7,393
tree of eights on every level              +0.094       -0.229     +0.036      7,848
tree of eights, binary above (committed)   +0.316       +0.259     +0.071      7,995
=========================================  ===========  =========  ==========  ========

Spine H is the global route's count of horizontal tracks over the adjusted
capacity in the spine.

Spine height and the bus pins
-----------------------------

At 480 um the detailed router did not close. Bounded at 16 iterations it left
40 violations twice, nearly all at the west edge where the bus pins over the
memory row come in on Metal5. At its full 64 iterations (only then does it
make its last try at the die's edge) it stopped at 225 and, called again, at
515, and said why::

    [WARNING DRT-9910] 225 violations are left after 10 rounds
    Why: the count no longer falls. Cure: fewer wires over blocks (most over u_lane1)
    [WARNING DRT-9910] 515 violations are left after 8 rounds
    Why: ... (most over u_update.u_counter.u_macro)

378 of the 501 in its report were on Metal5, most at the memory row's height
from the west edge over the counter memory, where only Metal5 is free and
over a quarter of the bus was pinned. We tried the fixes at global route:

=========================================  ==========  ========  ========  =================
Floorplan                                  Setup       Spine H   Spine V   Detailed route
=========================================  ==========  ========  ========  =================
480 um, bus over the full height           +0.259      7,995     1,228     225, then 515
480 um, 30-um pin strips at both ends      -0.124      12,080    1,572     not run
480 um, bus below the memory row           -1.405      10,307    2,375     not run
560 um, bus over the full height           -0.788      157       118       not run
560 um, bus below the memory row           -0.355      740       303       0 after 12 iterations
=========================================  ==========  ========  ========  =================

The committed floorplan is the last row: a 563.22-um spine (149 rows), with
the whole bus pinned in the logic band up to 20 um below the memory row, so
that no bus wire crosses a memory. The die is 2,681.28 x 2,344.70 um. Its
global route misses setup on the token memory's port A read into the update
pipeline's pin register (5.56 ns of access), but the first router call
closed with 0 violations in 87 seconds, and extraction gave +0.188 ns.
The 560-um floorplan with the bus over the full height had less overflow at
global route, and was not routed, since its bus still crosses the memories.

Two nets were left over the antenna ratio, ``scan_in[1]`` and
``scan_in[6]``: their wires cross a lane on TopMetal1 for 870 um into one
hold buffer (ratio 13,224 against 200), where repair found no room for a
diode. The antenna stage now puts a diode beside every gate that repair
leaves, and the top ends with 0 antenna nets.

ECO on sign-off's wires
-----------------------

The flow had timed the extracted wires as extracted, but sign-off reads them
12% heavier at the slow corner and 12% lighter at the fast one. Flat timing
(``flow/signoff/run.sh``) then found -0.280 ns and the first whole sign-off
run -0.194 ns, in the BIST engine's compare, where an ``xor2_1`` drove
0.15 pF. The same run's electrical check found 141 input ports that met a
lane pin or a gate with no buffer.

The ECO stage (``flow/acl_top/eco.tcl``) reads each scene's corner-scaled
copy, buffers the 148 input ports that met no buffer, repairs setup and hold
with the standing cells locked, and routes the 563 touched nets again.

=====================  =====================  ================  ====================
Routed top             Setup (slow corner)    Hold (fast)       Skew across lanes
=====================  =====================  ================  ====================
before the ECO         -0.280 (func,          +0.070            0.051 ns slow,
                       capture, bist, tap)                      0.053 ns fast
after the ECO, final   +0.064 (capture),      +0.097            0.113 ns slow,
                       +0.244 (func)                            0.029 ns fast
=====================  =====================  ================  ====================

The router left 0 violations and 0 antenna nets. Hold buffers are 1.51% of
the top's cell area (flat check). The flow's figures come from
``build/acl_top/reports/9_eco.modes`` and ``final.modes``; sign-off's from its
whole run, in ``signoff-full.rst``.
