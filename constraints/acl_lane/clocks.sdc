# acl_lane clock, at the period that the mode file sets

create_clock -name clk -period $core_period [get_ports clk]

# Uncertainty of clk for setup: the grade's figure (core_clock.sdc) at the core period, and 3% of the
# 40 ns cycle in shift; 50 ps for hold
if {$scan_shift} {
    set_clock_uncertainty -setup [expr {3 * $core_period / 100}] [get_clocks clk]
} else {
    set_clock_uncertainty -setup $core_setup_uncertainty_ns [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
