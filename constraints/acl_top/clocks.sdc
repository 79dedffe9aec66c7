# acl_top clocks, at the periods that the mode file sets

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

# Uncertainty of clk for setup: the grade's figure (core_clock.sdc) at the core period, and 3% of the
# 40 ns cycle in shift; 3% of the period for hclk; 50 ps for hold
if {$scan_shift} {
    set_clock_uncertainty -setup [expr {3 * $core_period / 100}] [get_clocks clk]
} else {
    set_clock_uncertainty -setup $core_setup_uncertainty_ns [get_clocks clk]
}
set_clock_uncertainty -setup [expr {3 * $fabric_period / 100}] [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk tck}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
