==================================
Rate of one- to three-pass frames
==================================

The specification's throughput table gave frames of one to three passes a
rate of one per three slots (25.0 Mpps at 150 MHz), the limit of the
descriptor memory's odd edges. We measured what the top sustains at that
load, because the same figure was read as a sustained rate.

What was run
------------

The bench in ``tests/throughput`` drives ``acl_top`` (the RTL of ``8b91ec8``)
at 6.666 ns, with ``hclk`` at 10 ns and a phase drawn from the seed. Each case
resets the block, waits for STATUS.initialized and sets up every lane over
AHB-Lite: one profile of N passes, one rule per pass in a bucket of its own,
counter and policer enabled on pass 0, no final rule, and token levels and
policer configuration for the 16 flows of each lane. Refills are turned on.
Then every lane is offered a 64-byte descriptor in every cycle, with every
result port ready. The lanes start empty, each at a cycle drawn from 0 up to
the case's stagger (0, 16 or 64). In the cases with configuration traffic,
counters are read and written over AHB-Lite one transfer at a time (a read of
COUNTER[k], then a write of COUNTER[128 + k]) from the first descriptor to the
end.

The sustained rate is the number of results in cycles 8,000 to 14,000,
counted from the first descriptor offered, over 6,000. The figure from empty
is the fewest results in any 1,000-cycle window that lies between a lane's
first result and cycle 8,000. Every result is checked for a hit, the pass
count, both enables and no early exit, and every transfer for OKAY.

The run was ``tests/throughput/run.sh --seeds 60``: seeds 1 to 60 for two and
three passes at each stagger, with and without configuration traffic, and
seeds 1 and 2 for one, four, five and eight passes, 768 cases. The script
fails a case whose two- or three-pass lanes fall below 0.140 results per
cycle, or whose other lanes miss their exact rate by more than one result.
All 768 passed.

::

   THROUGHPUT LANE 2 rate 0.1500 mpps 22.50 results 900 accepted 900 first 59 empty_low 149 empty_low_at 6953 window_low 149
   THROUGHPUT RUN passes 2 ahb_load 1 stagger 64 seed 44 hclk_phase 1.132 window 8000-14000 lowest 0.1500 load_transfers 712 ahb_errors 0 bad_results 0
   THROUGHPUT record PASS

Figures
-------

Lowest and highest over every lane and seed of each row.

======  =============  ====================  ===============  ====================
Passes  AHB-Lite load  Sustained, per cycle  Sustained, Mpps  Lowest window from
                                                              empty (of 1,000)
======  =============  ====================  ===============  ====================
1       off, on        0.1667                25.00            166
2       off            0.1562 to 0.1668      23.43 to 25.03   146
2       on             0.1500 to 0.1668      22.50 to 25.03   144
3       off            0.1593 to 0.1667      23.90 to 25.00   130
3       on             0.1587 to 0.1665      23.80 to 24.98   129
4       off, on        0.1248 to 0.1252      18.73 to 18.78   123
5       off, on        0.0998 to 0.1002      14.98 to 15.03   98
8       off, on        0.0625                9.38             60
======  =============  ====================  ===============  ====================

One, four, five and eight passes meet their rows, within one result of the
window's phase. Two and three passes do not. With configuration traffic 163
of 180 two-pass runs and all 180 three-pass runs had a lane below the limit.
Without it 48 two-pass and 70 three-pass runs did, so about one run in three.
Below the limit a lane can settle into a fixed pattern. Of five cases run on
to 40,000 cycles (the bench through ``tools/throughput.mk`` with
``cycles=40000`` and each window), the three two-pass ones kept their rates,
and the two three-pass ones were still moving at cycle 14,000, one of them up
to the limit.

==============================  ================  ======  ======  ======  ======
Case (passes, load, stagger,    Cycles            Lane 0  Lane 1  Lane 2  Lane 3
seed)
==============================  ================  ======  ======  ======  ======
2, on, 64, 44                   8,000 to 14,000   0.1667  0.1667  0.1500  0.1667
2, on, 64, 44                   34,000 to 40,000  0.1667  0.1667  0.1500  0.1667
2, on, 16, 3                    8,000 to 14,000   0.1667  0.1515  0.1667  0.1667
2, on, 16, 3                    34,000 to 40,000  0.1667  0.1530  0.1667  0.1667
2, off, 64, 34                  8,000 to 14,000   0.1615  0.1615  0.1667  0.1562
2, off, 64, 34                  34,000 to 40,000  0.1617  0.1615  0.1667  0.1562
3, on, 16, 22                   8,000 to 14,000   0.1590  0.1587  0.1592  0.1592
3, on, 16, 22                   34,000 to 40,000  0.1620  0.1620  0.1618  0.1618
3, off, 64, 1                   8,000 to 14,000   0.1655  0.1605  0.1648  0.1593
3, off, 64, 1                   34,000 to 40,000  0.1667  0.1667  0.1667  0.1667
==============================  ================  ======  ======  ======  ======

Cause
-----

Frames of two and three passes keep the descriptor memory's odd edges nearly
fully busy with their ingress writes, final writes and retire reads. A retire
that has to wait for a credit loses its edge, and with the ring full no
ingress write can take it either, so the slot is gone for good. The top
returns a credit in the cycle after the action's update grant, and the grant
can wait behind refills, configuration operations and the other lanes. Four
or more passes leave odd edges idle, which absorb the wait. One-pass frames
reached the limit in every case, which we have not looked into.

The design is not changed. The requirement is 14.9 Mpps on four-pass 64-byte
frames, and every lane ran those at 18.75 Mpps with and without configuration
traffic.

Documents
---------

=========================  ======================================  ======================================
Figure                     Before                                  After
=========================  ======================================  ======================================
one to three passes        one per three slots, 25.0 Mpps          at most one per three slots, the
                                                                   descriptor memory's limit
two and three passes,      not given                               at least 0.14 per cycle (21.0 Mpps),
sustained in the top                                               about 7% below the lowest measured,
                                                                   0.150
from empty lanes           not given                               a 1,000-cycle window as low as 129
                                                                   frames (19.4 Mpps)
=========================  ======================================  ======================================

Not checked
-----------

Only the RTL was run, at 6.666 ns with ``hclk`` at 10 ns. The 7.5 ns grade,
the netlists, other frame lengths, stalled result ports and configuration
traffic other than counter reads and writes were not. The lower bound is a
margin below the lowest rate seen in these 768 cases, not a bound derived
from the arbiter. Cases that settle after cycle 8,000 count their transient in
the window, as the last row of the long runs shows.
