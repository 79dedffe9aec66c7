acl_top runs
============

Each row is one run of the top's flow that decided something, with the
record that explains it. Setup is the worst over the five modes at the slow
corner, hold the worst at the corners that the stage has loaded (slow alone at
placement, with ideal clocks). Cell area counts standard cells only.

==========================  ===========  =========  =======  ======  =================  =====  ===========  ==================
Run                         Stage        Setup WNS  TNS      Hold    Overflow           DRC    Cell area    Record
==========================  ===========  =========  =======  ======  =================  =====  ===========  ==================
spine 350 um, stand-in      placement    n/a        n/a      n/a     44,350 tracks      --     --           `spine-height.rst`_
spine 480 um, stand-in      placement    +0.837     0        -0.628  1,160 predicted    --     --           `spine-height.rst`_
lane views, func only       placement    -3.942     -261.3   -0.520  --                 --     --           `lane-views.rst`_
reset bypass in the middle  placement    +0.299     0        -0.585  --                 --     --           `lane-views.rst`_
first tree                  clock tree   -0.510     -3.1     +0.100  --                 --     --           `clock-tree.rst`_
lane clocks trimmed         clock tree   +0.096     0        +0.101  --                 --     321,270 um2  `clock-tree.rst`_
100-um north strip          global rte   -0.092     -0.1     +0.078  5,454 tracks       --     --           `routing.rst`_
committed flow              global rte   -0.366     -0.4     -0.013  2,313 tracks       --     --           `routing.rst`_
committed flow              route        --         --       --      --                 108    --           `routing.rst`_
committed flow              second pass  see text   --       --      --                 0      --           `routing.rst`_
rebuild, reset left alone   global rte   -0.399     -7.4     +0.077  7,393 tracks       --     --           `rebuild.rst`_
reset tree by location      global rte   +0.259     0        +0.071  7,995 tracks       --     --           `rebuild.rst`_
same, 64 iterations         route        --         --       --      --                 515    --           `rebuild.rst`_
560-um spine, bus low       global rte   -0.355     -0.7     +0.065  740 tracks         --     --           `rebuild.rst`_
560-um spine, bus low       final        +0.188     0        +0.085  --                 0      --           `rebuild.rst`_
ECO on sign-off's wires     final        +0.064     0        +0.097  --                 0      328,167 um2  `rebuild.rst`_
flat timing, both levels    final        +0.137     0        +0.069  --                 --     --           `rebuild.rst`_
capture run, mutants        bench        --         --       --      --                 --     --           `capture-run.rst`_
rtl check, ring from 0      synthesis    --         --       --      --                 --     --           `rtl-check-recode.rst`_
release run of e5254fb      final        +0.149     0        +0.091  --                 0      329,270 um2  `release`_
==========================  ===========  =========  =======  ======  =================  =====  ===========  ==================

Overflow is the global router's count of tracks over 115% of the adjusted
capacity, or for the stand-in rows the router's prediction at placement. From
the rebuild on it is the count of horizontal tracks over the adjusted
capacity in the spine. The three rows before the capture run time the wires
with sign-off's corner capacitance, the rows before them as extracted, and
the release run's row is sign-off's own figure.

.. _spine-height.rst: spine-height.rst
.. _lane-views.rst: lane-views.rst
.. _clock-tree.rst: clock-tree.rst
.. _routing.rst: routing.rst
.. _rebuild.rst: rebuild.rst
.. _capture-run.rst: capture-run.rst
.. _rtl-check-recode.rst: rtl-check-recode.rst
.. _release: ../release-e5254fb.rst
