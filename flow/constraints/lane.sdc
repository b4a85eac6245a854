set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# top-facing ports
set top_inputs [get_ports {insert_sample* eq_delay* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set top_outputs [get_ports {drop_* insert_request* insert_carrier* insert_frame_start header_* locked realigned delay_* cfg_ack cfg_rdata*}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports ring_out_*]
set_load 0.020 $top_outputs
set_load 0.020 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# ring ports, the node's 3.0 ns and 0.3 ns for the node's port buffer and the wire to the die edge
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$core_clock -max 3.3 $ring_inputs
set_input_delay {*}$core_clock -min 0.0 $ring_inputs
set_output_delay {*}$core_clock -max 3.3 $ring_outputs
set_output_delay {*}$core_clock -min 0.0 $ring_outputs

# top-facing ports, registered on both sides and split evenly
set_input_delay {*}$core_clock -max 4.0 $top_inputs
set_input_delay {*}$core_clock -min 0.0 $top_inputs
set_output_delay {*}$core_clock -max 4.0 $top_outputs
set_output_delay {*}$core_clock -min 0.0 $top_outputs

# scan ports, 40% of the period each way
set scan_budget [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# reset
# lane_rst_n is asynchronous. In shift mode it reaches every flop past the synchronizer, and the node's reset pin
# must reach every flop within one core period, of which the lane takes 4.5 ns from its pin.
set_max_delay 4.5 -ignore_clock_latency -from [get_ports lane_rst_n]
# the release of an asynchronous reset has no hold relation to the clock edge
set_false_path -hold -from [get_ports lane_rst_n]
