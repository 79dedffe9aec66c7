# acl_top clocks, at the periods that the mode file sets

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

# Uncertainty: 3% of the period for setup, 50 ps for hold
set_clock_uncertainty -setup [expr {3 * $core_period / 100}] [get_clocks clk]
set_clock_uncertainty -setup [expr {3 * $fabric_period / 100}] [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk tck}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
