Spare cells: placement trials and the lanes' clocks
===================================================

These runs brought the spare cell groups into both levels' flows (commits
``ec981d5`` to ``dffdb74``), on this machine with 8 threads. Each trial was
judged at placement, the top's also at global and detailed route.

Grid and coverage
-----------------

The first placement step put a group on every point of a staggered grid, 173
um apart on lines 150 um apart. In the lane that gave 45 groups (3.7% of the
placed cell area) and still left the farthest cell 118 um from a group,
because points over the memories were pushed up to 80 um into the channels,
next to groups that were already there. In the top it gave 62 groups (4.9%),
since the spine is long and its west and east ends hold only repeaters.

We then gave a point a group only where that group would be the first within
100 um of a minimum number of placed cells, and widened the grid to at most
190 by 160 um, which still puts every point within about 101 um of a grid
point.

=====================================  ======  =======  =======================
Trial (placement)                      Groups  Share    Cells beyond 100 um
=====================================  ======  =======  =======================
lane, every point, 173 x 150 um        45      3.72%    179 of 9,661
lane, 20 new cells, 190 x 160 um       34      2.8%     41 of 9,661
lane, 50 new cells, 190 x 160 um       30      2.51%    168 of 9,661
top, every point, 173 x 150 um         62      4.85%    730 of 14,273
top, 50 new cells, bus strips open     51      4.00%    160 of 14,273
top, 50 new cells, north strip clear   36      2.77%    906 of 14,431
=====================================  ======  =======  =======================

We kept 50 new cells at both levels. The cells that it leaves beyond 100 um
are mostly repair buffers on the spine's long wires and the north lanes' port
buffers in the strip above the memory row (see below), which a fix of logic
rarely touches.

The strip above the memory row
------------------------------

With a group in the strip between the memory row and the spine's north edge
(group 38 at x = 672 um, 40 um below the edge), the top's detailed route did
not close: two calls of the router left 15 violations, all shorts on TopMetal1
over ``u_lane0`` between the descriptor nets of lanes 0 and 2::

    violation type: Short  srcs: net:desc0_data[51] net:desc0_data[58]
        bbox = (633.8600, 2111.7800) - (635.5000, 2113.4200) on Layer TopMetal1
    route: call 2 of the router leaves 15 violations

The descriptors come down from the north pins across lane 0 on TopMetal1, the
only layer open there, to their port buffers in that strip. The fixed group
pushed the buffers aside, and their wires then met on the few TopMetal1 tracks
over the lane. With the strip kept clear of groups, the first call of the
router left no violation.

The lanes' clocks
-----------------

With the spares in, the lane's clock tree came out two levels deeper (8
against 6) and 0.3 ns later (1.34 to 1.47 ns against 1.04 to 1.24 ns, by
the tree builder's report). The same placement without the spare cells gave
7 levels and 1.11 to 1.31 ns, and the release's placement gave 6, so the
tree builder answers even small changes of placement this way. The top's
tree waits for the lanes' trees behind their clk pins, so its trunk grew by
a level. Routing then slowed that trunk more than the estimate had: at the
clock tree stage the top's and the lanes' registers were 0.030 ns apart, and
after the ECO 0.303 ns, with the top's late. That left the capture mode's
reset into the lanes short::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
                                        -0.160   slack (VIOLATED)

The top's ECO now measures the gap between the top's and each lane's mean
register arrival on the routed wires, and puts buffers at the lane's clk pin
until it is under half a buffer's delay.

=================================  ==========  ==========
Routed top, 9_eco stage            Before      After
=================================  ==========  ==========
lane clock buffers                 0           2, 3, 2, 2
skew across partitions (slow)      0.303 ns    0.070 ns
capture setup (slow)               -0.160 ns   +0.053 ns
function setup (slow)              +0.486 ns   +0.478 ns
hold (fast)                        +0.063 ns   +0.063 ns
=================================  ==========  ==========

The lane's own sign-off timing on that build passed with +0.135 ns of setup
and +0.059 ns of hold, against +0.273 and +0.072 ns in release 1.0.

The rule ways' channel and the lanes' reset
-------------------------------------------

A second tie-high cell in the groups with four delay cells (so that no tie
cell drives more than eight inputs) moved the lane's
placement again. The lane's tree came out with 13 levels, and the final
stage missed setup by 0.278 ns on a rule write staging register, behind a
``sg13g2_a22oi_1`` driving 0.138 pF with 1.8 ns of slew. The rule ways'
channel is 20 rows high, 16 of them bands of read registers, and its groups
sat in the four rows that hold the staging logic. With the lane's groups kept
out of that channel and out of the read-register bands, and the channel's
groups at its two mouths, the lane's final stage gave +0.139 ns of setup and
+0.096 ns of hold, with 28 groups in 1.97% of the cell area; the farthest
placed cell is then 308 um from a group, in the middle of that channel.

The top then missed capture setup by 0.205 ns into ``u_lane2/rst_n``, whose
pin hung on a leaf of the top's reset tree with five top registers, four
levels below the bypass mux::

     5    0.100    0.058    0.144    7.871 ^ load_slew12755/X (sg13g2_buf_16)
     6    0.144    0.075    0.166    8.037 ^ reset_tree_1_6/X (sg13g2_buf_16)
                   0.077    0.009    8.046 ^ u_lane2/rst_n (acl_lane)
                                        -0.205   slack (VIOLATED)

Inside a lane the reset still crosses the lane's own tree in the 2.275 ns
that its budget leaves, so each lane pin now comes straight off the bypass
on a buffer of its own. Capture setup then came to +0.017 ns. Setting the
lanes' clocks 0.1 ns after the top's registers in the ECO, rather than level,
gave +0.100 ns; the lanes' outputs into the top keep over 1 ns of setup.

=================================  ==========  ==========  ==========
Routed top, 9_eco stage            Lane pins   Own         Own buffers
                                   on leaves   buffers     and 0.1 ns
=================================  ==========  ==========  ==========
capture setup (slow)               -0.205 ns   +0.017 ns   +0.100 ns
function setup (slow)              +0.212 ns   +0.188 ns   +0.202 ns
hold (fast)                        +0.091 ns   +0.101 ns   +0.091 ns
skew across partitions (slow)      0.076 ns    0.076 ns    0.158 ns
=================================  ==========  ==========  ==========

These are the flow's own figures on the build of ``94069ba``'s layout files;
the sign-off figures are in the release record.

Release 2.0: a line of groups in the rule ways' channel
--------------------------------------------------------

The first build at 6.666 ns (the flow of ``9b5d0aa``, rebuilt in a folder of
its own) left 1,658 of the lane's 15,163 cells beyond 100 um of a group, the
farthest 302 um away, against 1,521 in release 1.1. We mapped the uncovered
cells of the final lane by place and kind. 855 of them are in the rule ways'
channel, whose staging rows are full, partly with about 190 tie-high cells.
About 460 are east of the channel, where the staging logic spills out of the
east mouth next to the scheduler, 192 are in the descriptor and state
channel, and about 150 are west of the memory stack or between it and the
spine edge.

The cause is the order of the steps. The grid counts the cells that the
first placement put near each point. At that stage the channel is not yet
full and only 5 cells stand east of its mouth, so neither gets a group.
The staging logic overflows and repair adds its buffers only later. In
release 1.1 groups were kept out of the channel because they cost the rule
write staging 0.28 ns of setup, but those groups stood in the staging rows
themselves.

The fix (``503aaea``) adds ``spare_place_points``, which puts groups at given
points after the grid and skips a point that already has a group within
80 um. The lane gives it a line of points along the channel, at most 190 um
apart, in the two rows at the top edge of rule1's read band (the band's
last row and the row across its edge). The placer leaves those rows empty,
and the rest of the channel stays closed to groups. Each mouth gets a point
too. On the release's build the line made five groups and the east mouth
one, and the west mouth's point stood beside a grid group::

    # 28 groups, 7 points without room, 10 points with fewer than 50 new cells, 397 of 9717 placed cells beyond 100 um
    28  336.48  699.30  4  20  46
    ...
    33  1092.48  710.64  4  20  1
    # 6 groups at given points, 1 points beside a group, 0 points without room, 78 of 9717 placed cells beyond 100 um

The read registers stay in their bands, and the floorplan check passes::

    PASS  read registers: 4 bands at the SRAM pins, 0 registers outside their band
    28 passed, 0 failed

=========================================  ====================  ====================
Figure                                     Before (``9b5d0aa``)  After (``b08823a``)
=========================================  ====================  ====================
groups                                     28                    34
spare cells, share of cell area            491, 1.98%            611, 2.49%
placed cells beyond 100 um, placement      397 of 9,717          78 of 9,717
cells beyond 100 um, final                 1,658 of 15,163       537 of 14,992
of them in the rule ways' channel          855                   0
farthest cell                              301.9 um              162.8 um
lane's final stage, setup (slow)           +0.076 ns             +0.030 ns
block, flat setup (slow)                   +0.038 ns             +0.127 ns
block, flat hold (fast)                    +0.057 ns             +0.089 ns
=========================================  ====================  ====================

The lane's own worst setup path is now the recovery of ``rst_n`` into the
BIST engine's counter, and no rule write staging path comes near it. The
after column is release 2.0's layout, with the top's ECO for the TAP start
(*gahnite-acl specification*, Test access port). The 537 cells still beyond
100 um are 167 in the descriptor and state channel, 164 east of the memory
stack by the scheduler, 114 between the stack and the spine edge and 92
west of the stack.

The top's spare step did not change, but its figures moved with its
placement: 35 groups and 1,313 of 17,267 cells beyond 100 um (farthest
543.6 um) before, 36 groups and 752 of 16,894 (farthest 426.8 um) after. Before, 590
of them stood in the strip above the memory row (repair, hold and edge
buffers), 427 at the spine's west end, 189 at its east end and 105 in its
middle. Of the 427, 351 were the ``bus_in`` port buffers that the ECO adds
beside the west pins, and their number swings from run to run (351, 58 and
2 in three builds). After, the strip holds 416, mostly repair buffers and
110 of the north inputs' first cells, the west end 123 (58 port buffers),
the east end 107 and the middle 106.

We tried two more groups at the top's west end, at points along the edge
below the memory row, and dropped them. They took the top's share to 2.74%
and left flat setup at +0.013 ns, against +0.129 ns without them on the
same lane::

    bist     slow    0.013      0.000      0.247     0.000     res3_ready -> g_lane[3].u_result.head_action[31]$_DFFE_PP_/D

The strip above the memory row was not tried. Its reason, the route over
lane 0 in the trial above, predates the flow placing the north inputs'
first cells itself in the strip's top two rows, so it may no longer hold.
Covering the strip would take about six groups, about 0.5% more share.
Only the flow's reports, the floorplan check and flat timing were run on
the trial builds.
