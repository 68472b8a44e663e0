# copied by flow/views.tcl from constraints/func.sdc
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 888.89 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% rather than 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# TEST CONTROLS
# Functional mode holds scan shift off and keeps the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports pix_tready]
set_load 6 [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]
set_load 6 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 4 [get_ports {scan_out[*]}]

# PIXEL PORT
set core_outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {pix_tvalid pix_tdata[*] pix_tlast pix_tuser[*] pix_tid[*]}]
set_input_delay {*}$core_outside -max 355 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 355 [get_ports pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_tready]

# RECORD PORT
set record_outputs [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]
set_input_delay {*}$core_outside -max 445 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_tready]
set_output_delay {*}$core_outside -max 445 $record_outputs
set_output_delay {*}$core_outside -min 0 $record_outputs

# RING PORT
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2250 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2250 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# TEST PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on ring_clk.
set core_test_inputs [get_ports {scan_enable test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 266.667 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 266.667 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$ring_outside -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asynchronous and reach only the first stage of their
# synchronizers, so the wire is bounded to one core period with no hold check.
set raw_resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 888.89 -from $raw_resets
set_false_path -hold -from $raw_resets

# RING HANDSHAKE
# The request and acknowledge pass two-flop synchronizers, and the request and
# response registers hold while the handshake is high. One core period keeps the
# held words well ahead of their synchronized strobe, and hold is not checked
# between the unrelated clocks.
set ring_to_core [get_cells {u_ring.req_q u_ring.held_*}]
set core_to_ring [get_cells {u_context.ack_q u_context.resp_*_q* u_core_reset.stage3_q}]
set_max_delay -ignore_clock_latency 888.89 -from $ring_to_core -to [get_clocks core_clk]
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.89 -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
