# CLOCKS
# The grade that the bank SRAM's clock-to-output time allows at the slow corner.
source constraints/core_period.sdc
set clk_period $core_period
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OPERATING MODE
# Functional operation holds test_mode low, which selects the reset synchronizers' outputs over the raw reset pins.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation, so every scan flop takes its functional input
# and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# VARIATION AND BOUNDARY
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# FFT INPUT
set fft_inputs [get_ports {fft_valid fft_last fft_i[*] fft_q[*]}]
set_input_delay {*}$core_edge -max 3.3 $fft_inputs
set_input_delay {*}$core_edge -min 0.0 $fft_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports fft_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports fft_ready]

# BITMAP READOUT
set bitmap_outputs [get_ports {bmp_valid bmp_last bmp_data[*]}]
set_input_delay {*}$core_edge -max 3.8 [get_ports bmp_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports bmp_ready]
set_output_delay {*}$core_edge -max 3.8 $bitmap_outputs
set_output_delay {*}$core_edge -min 0.0 $bitmap_outputs

# TRIGGER
set trigger_outputs [get_ports {trig_hit trig_bin[*]}]
set_output_delay {*}$core_edge -max 4.2 $trigger_outputs
set_output_delay {*}$core_edge -min 0.0 $trigger_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_edge -max 8.0 $register_inputs
set_input_delay {*}$port_edge -min 0.0 $register_inputs
set_output_delay {*}$port_edge -max 8.0 $register_outputs
set_output_delay {*}$port_edge -min 0.0 $register_outputs

# TEST PORTS
# A quarter of the period of the clock that each port reaches. Chains 0 to 6 run on clk and chain 7 on reg_clk.
# test_mode and scan_en reach both domains, so they carry a delay for each clock.
set core_quarter [expr {0.25 * $clk_period}]
set port_quarter [expr {0.25 * 20.0}]
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set port_test_inputs [get_ports {scan_in[7]}]
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max $core_quarter $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_input_delay {*}$port_edge -max $port_quarter $port_test_inputs
set_input_delay {*}$port_edge -min 0.0 $port_test_inputs
set_input_delay {*}$port_edge -max $port_quarter -add_delay $test_controls
set_input_delay {*}$port_edge -min 0.0 -add_delay $test_controls

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max $core_quarter $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$port_edge -max $port_quarter [get_ports {scan_out[7]}]
set_output_delay {*}$port_edge -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n are asynchronous to both clocks and reach only the first stage of their reset synchronizers
# (u_reset_core, u_reset_port, u_reset_core_port), which absorb metastability. The path is bounded to one core
# period from the pin, without clock latency, and has no hold check.
set reset_pins [get_ports {rst_n reg_rst_n}]
set reset_first_stages [get_pins -hierarchical {*u_reset_core*first_stage*/D *u_reset_port*first_stage*/D}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_pins -to $reset_first_stages
# The same reset paths have no hold check, since neither clock launches the reset pins.
set_false_path -hold -from $reset_pins -to $reset_first_stages

source constraints/crossings.sdc
