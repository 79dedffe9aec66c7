Runs
====

One row for each run that decided something, at both levels. Setup is the
worst over the five modes at the slow corner, hold the worst at the corners
that the stage had loaded (slow alone at placement, with ideal clocks).
Cell area counts standard cells only. The records beside each level's own
table (``acl_lane/runs.rst``, ``acl_top/runs.rst``) give the cause, the fix
and the report lines; sign-off's figures are marked as such, the others are
the flow's.

========  ===========================  ===========  =========  =======  ======  ================  =====  ===========
Level     Run                          Stage        Setup WNS  TNS      Hold    Overflow          DRC    Cell area
========  ===========================  ===========  =========  =======  ======  ================  =====  ===========
lane      scan_out gate                placement    +0.617     0        -0.283  6 edges           --     310,386 um2
lane      first clock tree             clock tree   +0.136     0        +0.085  --                --     331,021 um2
lane      first global route           global rte   +0.135     0        +0.100  44 edges          --     332,024 um2
lane      side keep-outs               global rte   +0.050     0        +0.078  0                 --     --
lane      first detailed route         route, ECO   +0.064     0        +0.091  0                 0      --
lane      sign-off timing 1            final        -0.323     -0.32    +0.074  0                 0      --
lane      sign-off timing 3            final        +0.330     0        +0.073  0                 0      335,591 um2
lane      whole sign-off (sign-off)    final        +0.273     0        +0.072  0                 0      335,141 um2
top       spine 350 um, stand-in lane  placement    n/a        n/a      n/a     44,350 tracks     --     --
top       spine 480 um, stand-in lane  placement    +0.837     0        -0.628  1,160 predicted   --     --
top       lane views, func only        placement    -3.942     -261.3   -0.520  --                --     --
top       reset bypass in the middle   placement    +0.299     0        -0.585  --                --     --
top       first tree                   clock tree   -0.510     -3.1     +0.100  --                --     --
top       lane clocks trimmed          clock tree   +0.096     0        +0.101  --                --     321,270 um2
top       100-um north strip           global rte   -0.092     -0.1     +0.078  5,454 tracks      --     --
top       committed flow               global rte   -0.366     -0.4     -0.013  2,313 tracks      --     --
top       committed flow               route        --         --       --      --                108    --
top       second router pass           final        -0.550     -1.19    +0.010  --                0      --
top       rebuild, reset tree          global rte   +0.259     0        +0.071  7,995 tracks      --     --
top       rebuild, 64 iterations       route        --         --       --      --                515    --
top       560-um spine, bus low        global rte   -0.355     -0.7     +0.065  740 tracks        --     --
top       560-um spine, bus low        final        +0.188     0        +0.085  --                0      --
top       ECO on sign-off's wires      final        +0.064     0        +0.097  --                0      328,167 um2
top       flat timing, both levels     final        +0.137     0        +0.069  --                --     --
top       whole sign-off (sign-off)    final        +0.094     0        +0.087  --                0      335,700 um2
lane      release run (sign-off)       final        +0.273     0        +0.072  0                 0      335,141 um2
top       release run (sign-off)       final        +0.149     0        +0.091  --                0      329,270 um2
lane      release 1.0 (sign-off)       final        +0.273     0        +0.072  0                 0      335,141 um2
top       release 1.0 (sign-off)       final        +0.093     0        +0.082  --                0      331,260 um2
lane      1.0, lockup tie in metal     in metal     +0.236     0        +0.069  --                0      --
top       1.0, lockup tie in metal     in metal     +0.092     0        +0.097  --                0      --
top       RC, version 3 in metal       in metal     +0.072     0        +0.053  --                0      --
lane      RC, sticky bit in metal      in metal     +0.003     0        +0.065  --                0      --
lane      spares, 30 groups            final        +0.135     0        +0.059  0                 0      346,120 um2
top       spares, before clock lag     ECO          -0.160     -0.39    +0.063  --                0      --
top       spares, lanes re-balanced    ECO          +0.053     0        +0.063  --                0      --
lane      spares in the rule channel   final        -0.278     -0.42    +0.056  0                 0      --
lane      rule channel kept clear      final        +0.139     0        +0.096  0                 0      --
top       lane pins on reset leaves    ECO          -0.205     -0.46    +0.091  --                0      --
top       lane pins on own buffers     ECO          +0.017     0        +0.101  --                0      --
top       lanes 0.1 ns after the top   ECO          +0.100     0        +0.091  --                0      --
top       TAP reset left to repair     ECO          -0.067     -0.27    +0.062  --                0      --
top       TAP reset tree               ECO          +0.072     0        +0.053  --                0      --
lane      1.1 layout, 949fec1          final        +0.064     0        +0.067  0                 0      348,276 um2
top       1.1 layout, 949fec1          final        +0.118     0        +0.035  --                0      344,796 um2
top       1.1, version 3 in metal      in metal     +0.118     0        +0.035  --                0      344,796 um2
lane      1.1, sticky bit in metal     in metal     +0.064     0        +0.067  --                0      348,276 um2
top       1.1, sticky bit in metal     in metal     +0.118     0        +0.035  --                0      344,796 um2
lane      2.0 trial, 9b5d0aa           final        +0.076     0        +0.089  --                0      --
top       2.0 trial, 9b5d0aa           final        +0.038     0        +0.096  --                0      --
top       2.0 trial, flat              final        +0.038     0        +0.057  --                --     --
lane      2.0 spares along channel     final        +0.030     0        +0.098  --                0      --
lane      2.0 candidate 503aaea (s/o)  final        +0.023     0        +0.101  0                 0      342,873 um2
top       503aaea, TAP window -0.360   ECO          +0.192     0        +0.080  --                0      --
top       TAP start delays, b08823a    ECO          +0.197     0        +0.081  --                0      --
top       b08823a, flat                final        +0.127     0        +0.089  --                --     --
lane      kit SRAM views, be93b7e      final        -0.425     -1.057   +0.080  --                0      --
lane      same, sign-off (s/o)         final        -0.534     -0.748   +0.097  --                0      --
lane      sinks fixed behind tree      final        -0.214     -1.910   +0.081  --                0      --
lane      slew bound 0.75 ns           final        +0.056     0        +0.082  --                0      --
top       east column 0.48 west        route        --         --       --      --                378    --
top       2.0's places, 2.0.1 lane     ECO          +0.083     0        +0.090  --                0      --
lane      release 2.0.1 (s/o)          final        +0.069     0        +0.073  --                0      351,426 um2
top       release 2.0.1 (s/o)          final        +0.117     0        +0.086  --                0      357,660 um2
top       release 2.0.1, flat          final        +0.083     0        +0.082  --                --     --
========  ===========================  ===========  =========  =======  ======  ================  =====  ===========

The rows of 2.0.1 are the lane built with the kit's SRAM views, without and then with the fixes that its sign-off called for, the top's route with the east column moved (``top-channel.rst``) and at 2.0's places, and the release run of ``576d5b0`` (``release-2.0.1.rst``); the lane rows before the release are the flow's figures but the one marked s/o, and their hold is the fast corner's. The rows of 2.0 are the first build at 6.666 ns (the trial, ``trial-6666.rst``, four threads, its hold the fast corner's), the lane's spares along the rule ways' channel (``spare-cells.rst``, four threads), the sign-off run of the candidate ``503aaea`` (s/o), and the top's TAP start delays (``release-2.0.rst``); the release run's rows follow it. The rows from "spares, 30 groups" on bring the spare cells in, with the
flow's own figures but the first row's, which is the lane's sign-off timing;
their record is ``spare-cells.rst``. The last five rows are the sign-off
command's figures of release 1.1's layout, from the clean run of ``949fec1``,
and of the two rehearsals made from it (``metal-change.rst``). The lane's whole sign-off run passed every check but ``record``, which its
own ``--record`` then wrote to ``signoff.csv``. The top's row of the second
router pass times the first routed top, of ``5774a2f``, before the rebuild,
and its figures come from that run (``acl_top/routing.rst``). The top's rows from the
rebuild on are the committed flow, from a clean build; the last two time the
wires with sign-off's corner capacitance (12% over nominal at the slow
corner), the rest as extracted. The top's complete whole sign-off run, on commit ``4931e12``, is in
``acl_top/signoff-full.rst``, with its status lines in
``acl_top/signoff-whole.txt``. Overflow is the
global router's count of gcell edges (lane) or tracks over 115% of the
adjusted capacity (top; from the rebuild on, horizontal tracks over the
adjusted capacity in the spine).

The four changes in metal only are recorded in ``metal-change.rst``: two
that keep the function on release 1.0, and the rehearsals of version 3 and of
the sticky bit on the release candidate (RC) of ``946a3c3``, and both
rehearsals again on release 1.1's layout, that of ``949fec1``, each signed
off at both levels. Their timing before and after is the sign-off command's,
at both corners, in tables that ``flow/metal/timing_table.py`` makes from
the runs' reports. The candidates of release 1.1 and their clean runs are in
``release-candidates-1.1.rst``.

The lane's supply feed points, now computed from the top's grid, and the IR
runs that chose between the north and the south lanes' points are recorded in
``lane-feed.rst``.

The release run of ``e5254fb`` (``make signoff`` from a clean checkout) is
recorded in ``release-e5254fb.rst``, and that of release 1.0, ``a3a9776``, in
``release-a3a9776.rst``, where the top's clock pin nets are routed wide for
its timing views, and that of release 1.1, ``274448d``, in
``release-274448d.rst``. The pictures beside each level's records
(``place.png``, ``final.png``) are drawn by ``make lane-picture`` and ``make
top-picture`` from the build of release 1.0. The hand-off folders of both levels,
built by ``make handoff`` from the release clone's databases, and their
read-back are recorded in ``handoff.rst``. The chain order of the release is
the hand-off's ``scan_chains.tsv`` (``build/handoff/acl_top/scan_chains.tsv``
for the 16 chains). The chain file that stood in ``acl_top`` was traced in the
rebuild of ``8059771``, differs from release 1.0's final netlists and was
removed.
