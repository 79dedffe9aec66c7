# acl_lane port drivers, loads and budgets

# The timing views for the top are written without drivers, which would
# otherwise be counted into every arc of the view and again at the top
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [get_ports *]

# The library's default limit and the smallest of any cell. The SRAMs' read data outputs keep their own
# 0.064 pF.
set_max_capacitance 0.3 [current_design]

# Lane budgets, derived from the top's and from the core period of the grade (core_clock.sdc)
# At 6.666 ns less 0.225 ns of setup uncertainty, 6.441 ns are shared by the outside, the top's route and the
# lane. Every lane input is registered next to its pin and every output comes from a flop, so the lane keeps
# 1.275 ns on each side (input buffer and setup, or clock to output and output buffer), as at 7.5 ns, and leaves
# 5.166 ns outside its pins; the 0.834 ns that the shorter period takes come off the outside.
# The tightest user is desc_ready of lanes 2 and 3. The top gives it 3.0 ns at the north port, which leaves
# 2.166 ns for the route from the lane's spine edge over the spine and a north lane (about 1.45 mm).
# desc_valid and desc_data take the same split in the other direction. The act, cfg and bist ports meet top
# registers in the spine, where the top has the whole 5.166 ns.
# rst_n comes from the top's reset synchronizer in the spine. The lane keeps 2.275 ns for its reset tree, as at
# 7.5 ns, so rst_n has 6.441 - 2.275 = 4.166 ns outside. In capture the test procedure holds rst_n inactive
# (capture.sdc), so the bypassed path from the south port is not timed at speed.
# In shift the top gives its test ports 10 ns of the 40 ns cycle and its route another 10, so every lane port has
# 20 ns outside. The scan ports differ because lockup latches launch them on the falling edge (20 ns). scan_in
# comes from the latch that ends a top segment, which leaves the top 5 ns for the latch and its route, so it has
# 25 ns outside. scan_out leaves the lane's own end latch through an AND with scan_en and goes straight to a
# top port with 10 ns outside. We give the top's route 5 ns of it, so scan_out has 15 ns outside and the lane
# 3.8 ns after its falling edge. Outside shift scan_en holds scan_out low, so it needs no exception there.
if {$scan_shift} {
    lassign {20.0 20.0 25.0 15.0} port_ns reset_ns scan_in_ns scan_out_ns
} else {
    set core_usable_ns [expr {$core_period - $core_setup_uncertainty_ns}]
    set port_ns [format %.3f [expr {$core_usable_ns - 1.275}]]
    set reset_ns [format %.3f [expr {$core_usable_ns - 2.275}]]
    set scan_in_ns $port_ns
    set scan_out_ns $port_ns
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Reset from the top's synchronizer, or from its port while test_mode bypasses it
set_input_delay {*}$core -max $reset_ns [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Descriptors
set_input_delay {*}$core -max $port_ns [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max $port_ns [get_ports desc_ready]
set_output_delay {*}$core -min 0.0 [get_ports desc_ready]

# Actions and credits
set_input_delay {*}$core -max $port_ns [get_ports act_credit]
set_input_delay {*}$core -min 0.0 [get_ports act_credit]
set_output_delay {*}$core -max $port_ns [get_ports {act_valid act_action* act_length*}]
set_output_delay {*}$core -min 0.0 [get_ports {act_valid act_action* act_length*}]

# Configuration
set config_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set config_outputs [get_ports {cfg_ack cfg_err cfg_rdata* cfg_ready_state}]
set_input_delay {*}$core -max $port_ns $config_inputs
set_input_delay {*}$core -min 0.0 $config_inputs
set_output_delay {*}$core -max $port_ns $config_outputs
set_output_delay {*}$core -min 0.0 $config_outputs

# BIST
set bist_inputs [get_ports {bist_stop bist_run}]
set bist_outputs [get_ports {bist_quiet bist_done bist_fail*}]
set_input_delay {*}$core -max $port_ns $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max $port_ns $bist_outputs
set_output_delay {*}$core -min 0.0 $bist_outputs

# Test
set_input_delay {*}$core -max $port_ns [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $scan_in_ns [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_out_ns [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

