source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PIXEL INPUT
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}[at_mean_arrival clk] -max $pixel_input_budget $pixel_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $pixel_inputs
set_output_delay {*}[at_mean_arrival clk] -max $pixel_ready_budget [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports s_axis_tready]

# PIXEL OUTPUT
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}[at_mean_arrival clk] -max $pixel_output_budget $pixel_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $pixel_outputs
set_input_delay {*}[at_mean_arrival clk] -max $output_ready_budget [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports m_axis_tready]

# RING
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}[at_mean_arrival $ring_port_clock] -max 18.0 $ring_inputs
set_input_delay {*}[at_mean_arrival $ring_port_clock] -min 0.0 $ring_inputs
set_output_delay {*}[at_mean_arrival $ring_port_clock] -max 18.0 $ring_outputs
set_output_delay {*}[at_mean_arrival $ring_port_clock] -min 0.0 $ring_outputs

# TEST
set test_inputs [get_ports {test_mode test_scan_en test_scan_in[*] test_bist_en}]
set test_outputs [get_ports {test_scan_out[*] test_bist_done test_bist_fail}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $clk_period}] $test_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $test_inputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $clk_period}] $test_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $test_outputs

# RESETS
# Both resets are asynchronous. They reach only reset synchronizers and, in the crossing bridge, the other
# domain's synchronizers, whose first stages take up the release. So each gets a bound of one core period in place
# of a port budget, counted from its own clock's edge at the registers.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival $ring_port_clock] 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
# The synchronizers also make the release time at the pin irrelevant for hold.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
