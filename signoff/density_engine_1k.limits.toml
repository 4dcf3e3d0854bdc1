# Limits of the 1K-word derivative of the spectrum density and mask-trigger engine, from its specification.
kind = "block"
kit = "ihp-sg13g2"

# Planned size 31,000 cells; this ceiling is twice that.
cells = 62000

[limits]
# 2% of the supply at 1.25 times the peak-workload power, stated at that power.
ir_drop_pct = 1.6

[timing]
# Crossings and reset pins are bounded by one clk period.
max_delay_ns = 8.333

# CLOCKS
# clk at 120 MHz: the 1024-word bank SRAM's clock-to-output time at the slow corner rules out 135 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["bmp_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Test ports in every mode, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
density = true

# OUTLINE
# Fixed from the first synthesis: 53% starting utilization at about 1.6:1, a die of 3,502.08 by 2,196.18 um.
[[goal]]
figure = "die_area_um2"
max = 7692000

# THROUGHPUT AND TRIGGER LATENCY
[[goal]]
figure = "bench_spectrum_cycles"
max = 512

[[goal]]
figure = "bench_trigger_latency"
max = 12
