scan_out behind scan_en
=======================

Every lane segment used to end on its lockup latch, which drove ``scan_out``
directly. Outside shift the port then carried a falling-edge launch into a
6.0 ns output budget, and the constraints held it with a two-cycle multicycle
path. The stitch script now puts an ``sg13g2_and2_1`` between the last latch
and the port, with ``scan_en`` on its other input. With ``scan_en`` held at 0
by case analysis in the functional, capture, BIST and TAP modes the port is
constant, so the multicycle pair is gone from ``ports.sdc``. In shift the path
is timed from the falling edge into the 15 ns budget.

The floorplan check follows each chain through that gate and needs its other
input to come from ``scan_en`` through buffers or pairs of inverters. Run on
the placement from before the change, it failed as it should::

    FAIL  scan_out gates: 0 of 4 scan outputs behind an AND with scan_en
    27 passed, 1 failed

On the first placement with the gate, the check also stopped on two chains,
because repair had put a delay cell (``sg13g2_dlygate4sd2_1``) on a chain net
and inverter pairs on the ``scan_en`` tree. The trace now follows delay cells
and tracks inversion, and all 28 checks pass. Equivalence of the placed
netlist with the RTL still holds (``make lane-equivalence``).

Shift, the one mode where the gate is timed, at placement::

    20.000   20.000   clock clk (fall edge)
     0.347   20.347 ^ scan_lockup_2_2/Q (sg13g2_dllrq_1)
     0.238   20.585 ^ scan_out_gate_2/X (sg13g2_and2_1)
           23.800   data required time
            3.213   slack (MET)

=========  ======  ===============  ===============
Mode       Corner  Before (setup,   After (setup,
                   hold, ns)        hold, ns)
=========  ======  ===============  ===============
func       slow    +0.647, -0.677   +0.617, -0.680
func       fast    --               +0.991, -0.283
shift      slow    --               +3.198, +0.224
shift      fast    --               +3.547, +0.060
=========  ======  ===============  ===============

Capture, BIST and TAP read as func. The hold misses are the SRAM inputs,
repaired behind the clock tree. The second "after" figure also carries the
design's capacitance limit (0.3 pF), which ``ports.sdc`` gained in the same
round because the kit's SRAM views give ``A_DOUT`` a limit of 6.4e-14 pF.
