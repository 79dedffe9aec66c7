acl_lane runs
=============

Each row is one run of the lane's flow that decided something, with the
record that explains it. Slack is in ns at the slow corner (setup) and the
fast corner (hold), in the functional mode, which binds in every mode but
shift. Areas count standard cells only, fill aside.

=====================  ===========  =========  =====  ======  =========  =====  ===========  ================================
Run                    Stage        Setup WNS  TNS    Hold    Overflow   DRC    Cell area    Record
=====================  ===========  =========  =====  ======  =========  =====  ===========  ================================
scan_out gate          placement    +0.617     0      -0.283  6 edges    --     310,386 um2  `scan-out-gate.rst`_
first clock tree       clock tree   +0.136     0      +0.085  --         --     331,021 um2  `clock-tree.rst`_
first global route     global rte   +0.135     0      +0.100  44 edges   --     332,024 um2  `global-route.rst`_
side keep-outs         global rte   +0.050     0      +0.078  0          --     --           `global-route.rst`_
first detailed route   route, ECO   +0.064     0      +0.091  0          0      --           `route-and-eco.rst`_
sign-off timing 1      final        -0.323     -0.32  +0.074  0          0      --           `signoff-timing.rst`_
sign-off timing 3      final        +0.330     0      +0.073  0          0      335,591 um2  `signoff-timing.rst`_
=====================  ===========  =========  =====  ======  =========  =====  ===========  ================================

The last two rows are sign-off's own figures; the others are the flow's.
How the abstract and timing views for the top are made is in `views.rst`_,
and the whole sign-off run in `signoff-full.rst`_. The scheduler's in-flight
assertion, with the bench runs that pass it and a faulty copy that fails it,
is in `dr5-assertion.rst`_. The tests written for the mutants that the lane's
mutants check left alive, and why five of them have no outcome at the ports,
are in `mutant-tests.rst`_.

.. _scan-out-gate.rst: scan-out-gate.rst
.. _clock-tree.rst: clock-tree.rst
.. _global-route.rst: global-route.rst
.. _route-and-eco.rst: route-and-eco.rst
.. _signoff-timing.rst: signoff-timing.rst
.. _views.rst: views.rst
.. _signoff-full.rst: signoff-full.rst
.. _dr5-assertion.rst: dr5-assertion.rst
.. _mutant-tests.rst: mutant-tests.rst

Stages as committed
-------------------

The flow as it now stands, from one ``make lane-final lane-views`` on 8 pinned
threads (about 80 s from the clock tree to the views). Slack is the worst
over the corners that the stage has loaded: the slow one alone at placement,
slow and fast from the clock tree on, with the routed wires scaled as
sign-off reads them. Area includes the four SRAMs (287,339 um2).

===========  =========  ======  =========  ===========  ==========
Stage        Setup WNS  Hold    Overflow   Design area  Tool time
===========  =========  ======  =========  ===========  ==========
placement    +0.577     -0.655  --         600,116 um2  7 s
clock tree   +0.360     +0.100  --         620,280 um2  23 s
global rte   +0.370     +0.070  0          621,828 um2  8 s
route        +0.235     +0.049  0          621,828 um2  8 s
ECO          +0.236     +0.069  0          622,481 um2  6 s
===========  =========  ======  =========  ===========  ==========

Setup TNS is 0 at every stage. The router leaves no violation after the
route or after the ECO, and no antenna violation is found. The hold cells of
all repairs add up to 797 cells and 9,359 um2, 2.8% of the 335,141 um2 of
standard cells (the limit is 10%).

Sign-off of that database (``--only slack,electrical,clocks``) passes in all
five modes at the three corners: setup +0.273 ns (a recovery check from
``rst_n`` at the slow corner; plain setup +0.363 ns), hold +0.072 ns (a rule
SRAM input at the fast corner), 0.19 ns of clock skew and 57 ps of clock
slew. The whole run is in ``signoff-full.txt``.
