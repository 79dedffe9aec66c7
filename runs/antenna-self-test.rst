Strict antenna check on bad layouts
===================================

The strict antenna check (``tests/antenna/run.sh``) derives its deck from the
kit's antenna deck at run time, so that a diode counts only from the metal
that joins it. Before it was trusted on the top's GDS it had to be seen to
fail. ``tests/antenna/bad_gds.py`` draws three small layouts, each with one
gate of 0.13 um2 under the top cell ``antenna``, and the check runs on each.

==========  ==============================================  ========  =====================================
Layout      Drawn                                           Expected  Result
==========  ==============================================  ========  =====================================
short       1 um2 Metal1 pad on the gate                    pass      PASS, 31 rules read, 0 markers
long        80 um2 Metal1 strip on the gate, no diode       fail      FAIL, 7 markers, worst ratio 615.4
late_diode  the long strip, with a diode that only Metal2   fail      FAIL, 7 markers, worst ratio 615.4
            joins
==========  ==============================================  ========  =====================================

The run that showed it was the landing check's ``ci-antenna`` step, from a
clean clone of commit ``f24ee63``, which was the last commit to hold the
step. Each bad layout gave one marker on each of the seven metal layers, all
with the cumulative ratio of the Metal1 strip::

    antenna: 38 rules read, 7 markers
      Ant.b_Metal1: 1, worst cumulative ratio 615.4
      ...
      Ant.b_TopMetal2: 1, worst cumulative ratio 615.4
    antenna: FAIL

The test checks the check, not the design, so it has left the landing check.
It is repeated with ``make antenna-self-test`` (results in
``build/tests/antenna``), which exits 1 when either bad layout passes or ends
without a verdict, and should be run again whenever ``tests/antenna/run.sh``
or the kit's antenna deck changes. Run that way on ``f24ee63`` with the target
added, it gave the same three results in 21 seconds.

What was not run: the kit's own antenna deck on ``late_diode``, which the
check is meant to be stricter than, was not repeated here.
