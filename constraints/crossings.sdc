# REGISTER PORT CROSSINGS
# clk and reg_clk are asynchronous. Every path between them either ends at a synchronizer's first stage or starts
# at a word that stays still while the synchronized handshake qualifies it. Each such path keeps a bound of one core
# period, counted without clock latency, and drops its hold check, which has no meaning between unrelated clocks.
# One core period of the functional mode, in both modes.
set crossing_bound $core_period

# Handshake levels
# Only the D pins are named: the first stages' reset pins belong to their own clock.
set request_stage [get_pins -hierarchical *u_register_port*u_request_sync*first_stage*/D]
set acknowledge_stage [get_pins -hierarchical *u_register_port*u_acknowledge_sync*first_stage*/D]
# The request level is launched on reg_clk and sampled by the core's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $request_stage
# The request level has no hold relation to the core clock.
set_false_path -hold -from [get_clocks reg_clk] -to $request_stage
# The acknowledge level is launched on clk and sampled by the port side's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stage
# The acknowledge level has no hold relation to the port clock.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage

# Held request words
set held_request [get_cells -hierarchical {*u_register_port*held_address* *u_register_port*held_write* *u_register_port*held_wdata*}]
# Address, write flag and write data are loaded before the request level rises and stay until the acknowledge falls,
# so the core reads them only once the synchronized request shows them settled.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks clk]
# The core reads the held request words only while they are still.
set_false_path -hold -from $held_request -to [get_clocks clk]

# Held read data
set held_read_data [get_cells -hierarchical *u_control_registers*held_rdata*]
# Read data is loaded before the acknowledge level rises and stays until the next request, so the port side takes it
# only once the synchronized acknowledge shows it settled.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_read_data -to [get_clocks reg_clk]
# The port side reads the held read data only while it is still.
set_false_path -hold -from $held_read_data -to [get_clocks reg_clk]
