Detailed route and the routed ECO
=================================

From the clean global route, with antenna diodes and filler cells placed
(plain fill cells only, since the decap cells break the Metal1 spacing rule
M1.b), the detailed route closed with no violation and no antenna violation.
On its extracted wires one hold check missed, at a descriptor SRAM input::

     0.698    2.127 ^ u_ring.desc_din[41]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     0.336    2.463 ^ rebuffer3676/X (sg13g2_buf_2)
     1.547 ^ u_desc.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
     0.946    2.494   library hold time
             -0.029   slack (VIOLATED)

The ECO stage (``flow/acl_lane/eco.tcl``) reads the route's own extraction
rather than extracting again, because extraction drops the router's patches
from the database that is saved. It removes the fill, locks every standing
cell, repairs slew, setup and hold (margin 0.05 ns), places only the new and
resized cells, removes the wires of every net whose cells changed, and
routes those nets again. Antennas are checked and repaired once more before
the fill goes back.

On the first round it added 134 hold cells and routed 257 nets again, with no
violation, and the worst hold went from -0.029 to +0.091 ns. Setup stayed at
+0.064 ns (slow corner, nominal wires).

In the committed flow the route reads -0.066 ns of hold once the wires are
scaled as sign-off reads them, and the ECO ends at +0.071 ns, with slew
repaired behind the hold cells (see the sign-off timing record).
