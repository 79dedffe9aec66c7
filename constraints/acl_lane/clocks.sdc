# acl_lane clock, at the period that the mode file sets

create_clock -name clk -period $core_period [get_ports clk]

# Uncertainty: 3% of the period for setup, 50 ps for hold
set_clock_uncertainty -setup [expr {3 * $core_period / 100}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
