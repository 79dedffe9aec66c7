# acl_top port drivers, loads and budgets

# The timing views for the chip are written without drivers, which would
# otherwise be counted into every arc of the view and again at the chip
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [get_ports *]

# Budgets outside the block, in ns
if {$scan_shift} {
    # Every port but the TAP gets a quarter of the 40 ns tester cycle in shift
    lassign {10.0 10.0 10.0 10.0 10.0 10.0 10.0} \
        descriptor_ns result_in_ns result_out_ns bus_in_ns bus_out_ns fabric_ns test_ns
} else {
    lassign {3.0 3.4 3.4 3.75 3.4 5.0 3.75} \
        descriptor_ns result_in_ns result_out_ns bus_in_ns bus_out_ns fabric_ns test_ns
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set tap [at_mean_arrival tck]

# Descriptors, north edge
set descriptor_inputs [get_ports {desc*_valid desc*_data*}]
set_input_delay {*}$core -max $descriptor_ns $descriptor_inputs
set_input_delay {*}$core -min 0.0 $descriptor_inputs
set_output_delay {*}$core -max $descriptor_ns [get_ports desc*_ready]
set_output_delay {*}$core -min 0.0 [get_ports desc*_ready]

# Results, south edge
set_input_delay {*}$core -max $result_in_ns [get_ports res*_ready]
set_input_delay {*}$core -min 0.0 [get_ports res*_ready]
set result_outputs [get_ports {res*_valid res*_action*}]
set_output_delay {*}$core -max $result_out_ns $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# Frame bus, west to east
set_input_delay {*}$core -max $bus_in_ns [get_ports bus_in*]
set_input_delay {*}$core -min 0.0 [get_ports bus_in*]
set_output_delay {*}$core -max $bus_out_ns [get_ports bus_out*]
set_output_delay {*}$core -min 0.0 [get_ports bus_out*]

# AHB-Lite on hclk, with hresetn released in step with hclk
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric -max $fabric_ns $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max $fabric_ns $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# TAP on tck in every mode, with trst_n timed like TMS because it is released with TMS high
set tap_inputs [get_ports {trst_n tms tdi}]
set_input_delay {*}$tap -max 20.0 $tap_inputs
set_input_delay {*}$tap -min 0.0 $tap_inputs
set_output_delay {*}$tap -max 20.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0.0 [get_ports {tdo tdo_en}]

# Core reset and test ports
# rst_n reaches the reset synchronizer, and every core register while test_mode bypasses it
set test_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $test_ns $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_ns [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

