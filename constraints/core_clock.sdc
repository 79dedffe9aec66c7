# Core clock of the speed grade: the one place that sets its period.
#
# Every mode file of both levels sources this file before its clocks. The
# testbench's runs take the same figure from the clock entry of each level's
# design description (designs/), which make ci compares with this file.
#
# 6.666 ns (150 MHz), not 6.667 ns: its half period, 3.333 ns, is a whole
# number of picoseconds, so the simulator's clock keeps the period that the
# testbench counts with (specification, section Clocks).
set core_clock_ns 6.666

# Setup uncertainty of clk outside shift: 0.225 ns, the floor of the
# specification's limits, which is 3.4% of the period. Shift keeps 3% of its
# 40 ns cycle.
set core_setup_uncertainty_ns 0.225
