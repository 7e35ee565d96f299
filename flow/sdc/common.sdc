# Constraints shared by both modes, read after the mode's clocks and budgets

# Clocks
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Outside drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# SRAM read data
# The SRAM's Liberty gives each output a limit of 6.4e-14 pF, a figure in farads
# in a library that counts picofarads, which no wire can meet. The outputs are
# held to 64 fF here instead; each drives its capture register alone.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "direction == output"]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Channel input, west
set channel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_outside -max $channel_budget $channel_inputs
set_input_delay {*}$core_outside -min 0.0 $channel_inputs
set_output_delay {*}$core_outside -max $channel_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Vector output, east
set vector_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_outside -max $vector_budget $vector_outputs
set_output_delay {*}$core_outside -min 0.0 $vector_outputs
set_input_delay {*}$core_outside -max $vector_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# Register ring, north
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Test ports, south
# Chains 0 to 7 shift on core_clk and chain 8 on ring_clk. scan_en reaches both.
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {$test_share * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {$test_share * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$ring_outside -max [expr {$test_share * $ring_period}] -add_delay [get_ports {scan_en scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports {scan_en scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {$test_share * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# Resets, south
set_input_delay {*}$core_outside -max [expr {$reset_share * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max [expr {$reset_share * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# Both resets are asserted asynchronously and released through a synchronizer
# in each domain, so removal is not timed. Assertion must still reach every
# register within one functional core period after the budget.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {$reset_share * $core_period + 7.142}]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] [expr {$reset_share * $ring_period + 7.142}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between ring_clk and core_clk
# The clocks are asynchronous. Every crossing passes a synchronizer or a bundle
# held under a handshake, so hold is not timed and the delay is bounded by one
# functional core period to keep the bundle ahead of its qualifier.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay -ignore_clock_latency -from $ring_registers -to $core_registers 7.142
set_max_delay -ignore_clock_latency -from $core_registers -to $ring_registers 7.142
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
