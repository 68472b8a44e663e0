# copied by flow/views.tcl from constraints/shift.sdc
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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
# Shift mode selects the scan path and hands both resets to the tester.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE CLOCK PORTS
# Chains 0 to 6 and the core reset are driven by the tester on core_clk.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {pix_tvalid pix_tdata[*] pix_tlast pix_tuser[*] pix_tid[*] rec_tready scan_enable test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pix_tready rec_tvalid rec_tdata[*] rec_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING CLOCK PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# In test mode both reset pins drive the synchronous resets directly. The
# tester changes them only while both clocks are stopped, so they are
# asynchronous inputs here too: bounded to the 7 ns that the 30% input budget
# leaves of the period, with no hold check.
set raw_resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 7000 -from $raw_resets
set_false_path -hold -from $raw_resets

# RING HANDSHAKE
# The handshake crosses between clocks that the tester may run at any phase, so
# its functional paths keep the bound of the functional mode and no hold check.
set ring_to_core [get_cells {u_ring.req_q u_ring.held_*}]
set core_to_ring [get_cells {u_context.ack_q u_context.resp_*_q* u_core_reset.stage3_q}]
set_max_delay -ignore_clock_latency 888.89 -from $ring_to_core -to [get_clocks core_clk]
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.89 -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
