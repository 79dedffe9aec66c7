Base layer XOR on the release GDS and its changed copies
========================================================

A change in metal only must leave every layer below Metal1 as released.
``flow/metal/base_xor.sh BASE_GDS CHANGED_GDS TOPCELL OUTDIR`` checks that on
two merged GDS files. It reads the kit's layer properties (``sg13g2.lyp``) at
run time and sorts each of its 377 layer and datatype pairs into two classes:

* metal stack (129 pairs): every datatype of Metal1 to Metal5, TopMetal1,
  TopMetal2, Via1 to Via4, TopVia1, TopVia2 and Passiv, which a change in
  metal only may redraw.
* base (248 pairs): every other layer of the kit. Besides wells, implants,
  Activ, GatPoly and Cont this includes the marker and boundary layers
  (DigiBnd, SRAM, Recog, prBoundary, TEXT) and the few layers that lie above
  Metal1 but belong to no routing mask (MIM, Vmim), since their masks stay as
  released too.

A layer in either file that the kit does not name fails the check. Each base
layer present in either file is read in deep mode from the top cell down, and
the two merged regions are XORed, so a cell moved or redrawn anywhere in the
hierarchy shows up. Texts are compared by string and position. Any XOR
polygon, any unmatched text and any difference in flat shape or text count
fails the layer. ``OUTDIR/summary.txt`` holds one line per base layer and the
verdict, ``OUTDIR/layers.txt`` the class of every pair of the kit.

What was run
------------

All runs used commit ``bdcbd49`` on CPUs 10 and 11 with two threads, against
the release build of ``a3a9776`` (``acl_lane/final.gds``, 22 MB, and
``acl_top/final.gds``, 56 MB)::

    make metal-xor XOR_BASE=$R/acl_top/final.gds XOR_CHANGED=$R/acl_top/final.gds XOR_TOP=acl_top CPUS=10-11 THREADS=2
    make metal-xor-self-test BASE_XOR_FROM=$R CPUS=10-11 THREADS=2

``tests/base_xor/changed_gds.py`` makes the changed copies. ``moved`` shifts
the westernmost logic cell of the top cell east by one site (0.48 um), which
was ``sg13g2_sdfrbpq_1`` at (3.84, 298.62) in the lane and ``sg13g2_buf_1``
at (18.24, 899.64) in the top. ``metal2`` adds a 2 x 2 um box on Metal2 at the
centre of the die, and ``unknown`` the same box on layer 200/0.

Results
-------

=========  ========  ========  ========================================================  ======
Level      Copy      Expected  Result                                                    Time
=========  ========  ========  ========================================================  ======
acl_lane   itself    pass      PASS, 9 base layers alike                                 10.5 s
acl_top    itself    pass      PASS, 10 base layers alike                                53.1 s
acl_lane   metal2    pass      PASS                                                      11.0 s
acl_lane   moved     fail      FAIL, 1/0 5/0 6/0 14/0 31/0 differ                        25.8 s
acl_lane   unknown   fail      FAIL, layers that the kit does not name: 200/0            10.6 s
acl_top    metal2    pass      PASS                                                      50.5 s
acl_top    moved     fail      FAIL, 1/0 5/0 6/0 14/0 differ                             60.4 s
acl_top    unknown   fail      FAIL, layers that the kit does not name: 200/0            45.6 s
=========  ========  ========  ========================================================  ======

Times are the wall time of ``make metal-xor`` for the files against
themselves and the check's own figure for the copies. The whole self-test,
with its six copies, took 4 min 7 s. The top's base layers, with their flat
counts in both files::

    layer   name                          base     changed     xor       xor um2
    1/0     Activ.drawing              9463334     9463334       0        0.0000
    5/0     GatPoly.drawing            7582182     7582182       0        0.0000
    6/0     Cont.drawing              26570757    26570757       0        0.0000
    14/0    pSD.drawing                2346708     2346708       0        0.0000
    16/0    DigiBnd.drawing             534808      534808       0        0.0000
    25/0    SRAM.drawing                402912      402912       0        0.0000
    31/0    NWell.drawing              1516974     1516974       0        0.0000
    63/0    TEXT.drawing (texts)       6030694     6030694       0
    99/31   Recog.diode                   2714        2714       0        0.0000
    189/4   prBoundary.boundary         603396      603396       0        0.0000

The lane holds the same layers but Recog.diode. The moved buffer in the top
gave 25 contact polygons (0.5808 um2), 7 on Activ (1.9296 um2), 6 on GatPoly
and 1 on pSD, all within (18.24, 895.71) to (20.33, 899.07). The moved flop in
the lane also showed on NWell, with 160 contact polygons (3.4318 um2).

Before the deep XOR was trusted across two layouts, we compared it once with
a tiled flat XOR (200 um tiles) on the moved top and on a top copy whose lane
cell held the moved flop. Both gave the same XOR areas on Cont and Activ
(0.5808 and 1.9296 um2, 13.7272 and 44.8458 um2), and the deep XOR was at
least twice as fast on each layer. A copy with one contact moved inside ``sg13g2_inv_1``
gave 8,120 XOR polygons, one for each placed inverter. Those scripts were not
kept.

What was not checked
--------------------

A second thread did not shorten the run (50.5 s on one thread for the top
against itself). Most of the time goes to three layers: Activ (14 s, the
first that the deep store reads), DigiBnd (13 to 17 s) and the 6 million
texts of TEXT (9 s). Text size and
orientation are not compared. NoMetFiller and NoRCX count as base, so a
change that drew a fill blockage or an extraction marker would fail; the flow
draws neither. The check has not yet run on a real change in metal only.
