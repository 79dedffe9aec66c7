Abstract and timing views for the top
=====================================

The top places four copies of the lane from an abstract LEF and one Liberty
view a corner, all made by ``make lane-views``. The first set came from the
placed lane so that the top could start on real views, and the same rule now
writes them from the routed lane (``build/acl_lane/final.odb`` and its
extraction).

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded a fast view takes the slow corner's clock
to output and hides hold misses at the top. The views are written from
``constraints/acl_lane/views.sdc``: the functional clock and port budgets,
without the ports' driving cell, which would otherwise be counted into every
arc and again by the top's own driver. It sets no case analysis on
``test_mode`` and ``scan_en``, so the views keep the shift arcs (``scan_in``
setup and hold, ``scan_out`` from the lockup latches' falling edge through the
gate with ``scan_en``) and the top holds the test ports by mode. The first
try from the placed lane stopped on the ``scan_out`` multicycle path, which a
timing model leaves out; the gate with ``scan_en`` removed that path.

The abstract blocks Metal1 to Metal5 over the whole lane. Its first form
blocked TopMetal1 too, which would keep the top's north-south signals off the
tracks between the lane's supply straps, so the script opens TopMetal1 and
keeps only the strap pins there (six 10 um straps a rail).

From the routed lane:

=======  ===================  ===================  =====================
Corner   Clock tree, min to   ``act_valid`` from   Run with only this
         max (ns)             ``clk``, least load  corner loaded
=======  ===================  ===================  =====================
slow     0.90 to 1.11         1.61 ns              yes
typ      0.56 to 0.69         --                   yes
fast     0.37 to 0.45         0.64 ns              yes
=======  ===================  ===================  =====================

The LEF is 1,300.32 x 869.40 um with 223 signal pins on Metal4 along the
south (spine) edge and the VDD and VSS straps on TopMetal1. Not checked here:
the top's own reading of the views, which its flow does.
