# CLOCKS
# The tester shifts the chains of both clock domains at 25 MHz. The crossings keep the
# functional mode's bound of one core period.
source constraints/core_period.sdc
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OPERATING MODE
# Scan shift runs with test_mode high, which bypasses the reset synchronizers and lets scan_en open every clock gate.
# scan_en stays free, so both the shift and the capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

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
set quarter [expr {0.25 * 40.0}]

# CORE CLOCK PORTS
set core_inputs [get_ports {fft_valid fft_last fft_i[*] fft_q[*] bmp_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fft_ready bmp_valid bmp_last bmp_data[*] trig_hit trig_bin[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $quarter $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $quarter $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# REGISTER PORT CLOCK PORTS
set port_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$port_edge -max $quarter $port_inputs
set_input_delay {*}$port_edge -min 0.0 $port_inputs
set_output_delay {*}$port_edge -max $quarter $port_outputs
set_output_delay {*}$port_edge -min 0.0 $port_outputs

# PORTS INTO BOTH DOMAINS
# With the synchronizers bypassed, the tester drives rst_n straight into registers of both clocks, as it does scan_en.
set shared_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$core_edge -max $quarter $shared_inputs
set_input_delay {*}$core_edge -min 0.0 $shared_inputs
set_input_delay {*}$port_edge -max $quarter -add_delay $shared_inputs
set_input_delay {*}$port_edge -min 0.0 -add_delay $shared_inputs

source constraints/crossings.sdc
