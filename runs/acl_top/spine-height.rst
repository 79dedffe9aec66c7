Spine height
============

The spine carries the 528-bit frame bus from west to east, the three update
memories in one row, the update pipeline under them and every lane port. The
plan sized it at 350 um for the bus alone. We placed the top at five heights,
with stand-in lane views of the plan's outline and pins, and read the trial
route of each placement. Every run used the same netlist and settings; only
the spine's height changed, and the die with it.

=======  ==================  =========================  ====================  =================
Height   Tightest area       Die share over 100%        Tracks over 115%      Verdict
=======  ==================  =========================  ====================  =================
350 um   448%                23%                        44,350                does not route
400 um   327%                16%                        13,773                does not route
450 um   147%                10%                        n/a                   routes, crowded
480 um   136%                4%                         n/a                   routes
500 um   141%                2%                         n/a                   routes
=======  ==================  =========================  ====================  =================

At 350 and 400 um the router stopped on congestion (9,499 and 4,108 gcell
edges without tracks). From 450 um it predicted a first detailed route of
2,624 (450 um), 1,160 (480 um) and 753 (500 um) violations. The crowding sits
in the strips above and below the memory row, where the bus shares the
horizontal tracks with the lanes' ports and the update pipeline::

    The design will route. A first detailed routing leaves 1160 violations
    among 14965 nets, 1.8 a net where they lie (most dies close under 4,
    few over 5). The tightest area, (2116.8, 1209.6) (2145.6, 1238.4) um,
    asks for 136% of what detailed routing fills with ease

We took 480 um, the lowest height that the router did not call crowded. 500 um
gains little more and costs die area.

With the lanes' own views, whose ports are spread along the whole spine edge,
the same trial at 480 um reads "routes, but crowded" (2,485 violations
predicted, 179% at lane 0's pin group), and the global route behind the clock
tree has 2,572 tracks over 115% with 148 gcell edges short. Detailed routing is
the judge of that (see the routing record).

What was not run: detailed routing at any of these heights, and any height
with the lanes' own views other than 480 um.
