create_clock -name clk -period 8.333 [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_load 0.020 [all_outputs]
