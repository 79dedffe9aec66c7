Placement on the lane's own views
=================================

Until now the top was placed with stand-in lane views, written from the plan's
outline and pin list. The lane flow now writes an abstract and slow, typical
and fast timing views, first from the placed lane and then from the routed
one, and the top reads them by default (``build/acl_lane/acl_lane.lef`` and
``acl_lane_{slow,typ,fast}.lib``). The routed lane is 1,300.32 x 869.40 um, so
the die grows to 2,681.28 x 2,261.54 um.

Placement used to repair the functional mode alone. We now read all five
modes at the slow corner, each in a scene of its own, so the placer and the
repair see every mode. That showed the capture mode's reset paths at once.
In capture ``test_mode`` bypasses the reset synchronizer, and ``rst_n`` (3.75
ns outside, the specification's budget for test ports) must reach every core
register and the four lanes' ``rst_n`` pins in the same cycle::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_lane[1].u_inbuf.entry_valid[1]$_DFFE_PP0P_
              (recovery check against rising-edge clock clk)
       3.750    3.750 ^ input external delay
       0.389    4.325 ^ max_length10069/X (sg13g2_buf_1)
       ...
       0.341    6.403 ^ _07117_/X (sg13g2_mux2_1)
       ...
      10.671   data arrival time
      -3.724   slack (VIOLATED)

The pin sat 1.1 mm east of the synchronizer, which the placer had put by lane
0, and the reset tree behind the bypass was never repaired for capture. Two
changes fixed the cause. The synchronizer and its bypass are held in a small
region in the middle of the spine, under the token memory, which is the point
nearest on the whole to all registers and lane pins; and ``clk``, ``rst_n``
and ``test_mode`` are placed within 80 um of the middle of the south edge.

Placement, slow corner, ideal clocks (setup WNS in ns; TNS 0 where WNS is
positive):

======================================  =======  =======  =======  =======  =======
Run                                     func     shift    capture  bist     tap
======================================  =======  =======  =======  =======  =======
stand-in views, func repaired           +0.837   n/a      n/a      n/a      n/a
placed lane's views, func repaired      +0.680   +2.448   -3.942   +0.680   +0.680
all modes repaired                      +0.797   +1.409   -0.494   +0.797   +0.797
reset bypass and pins in the middle     +0.505   +1.793   +0.299   +0.505   +0.505
routed lane's views (committed flow)    +0.609   +2.380   +0.124   +0.609   +0.609
======================================  =======  =======  =======  =======  =======

The capture TNS before the fix was -261.3 ns. Every mode now meets the
placement target of -0.375 ns with room. The worst paths are the token
memory's read data into the update pipeline and the BIST engine's compare
register (the memory's 5.2 ns access time), and in capture the reset into
lane 1::

    0.609 u_update.u_token.u_macro -> u_bist_engine.check_data[57]
    0.124 rst_n -> u_lane1 (rst_n)

Hold at placement (-0.59 ns, ideal clocks) is left to the repair behind the
clock tree. The lane's timing model keeps its shift and functional arcs alike,
so the top's case analysis on ``test_mode`` and ``scan_en`` stops at the lane
pins; that times more arcs inside a lane, not fewer.

Congestion of the trial route at 480 um is in the spine record.
