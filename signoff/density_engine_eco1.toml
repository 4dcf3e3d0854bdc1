include = "signoff/density_engine.limits.toml"
design = "build/density_engine/eco1/src/design.json"

# Release 1.1: revision 2 of the specification, built by a metal-only ECO on the release 1.0 layout. The function
# checks run on the patched copy of the sources, equivalence against the patched RTL as synthesized.
[files]
synth = "build/density_engine/eco1/1_synth.v"
def = "build/density_engine/eco1/final/density_engine.def"
gds = "build/density_engine/eco1/final/density_engine.gds"

# FROZEN LAYOUT
# Everything of release 1.0 below the first metal stays: cells, places, the clock tree, fill cells and decap. The
# netlist stays too, but for the five spare gates that the ECO wires in and the three registers that they feed.
[frozen]
start = "build/density_engine/final/density_engine.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "base_layers", "netlist"]
except = ["spare_23_0", "spare_23_2", "spare_30_0", "spare_31_0", "spare_31_2", "u_control_registers.decay_period_write$_DFF_PP0_", "u_control_registers.held_rdata[0]$_DFFE_PP_", "u_control_registers.held_rdata[1]$_DFFE_PP_"]
reason = "revision 2 as a metal-only ECO: spare_30_0 (NAND) takes the clear of the counters into the restart pulse of the periodic decay and drives the D pin of u_control_registers.decay_period_write; spare_23_0 and spare_23_2 (NAND, inverter) clear bit 0 of the ID read and drive the D pin of u_control_registers.held_rdata[0]; spare_31_2 and spare_31_0 (inverter, NAND) set bit 1 of the ID read and drive the D pin of u_control_registers.held_rdata[1]. The spares' inputs leave their groups' tie cells, and the three registers change only their D connection; every cell keeps its place and size"

# ECO TARGETS
# A metal-only change: no cell added, removed, resized or moved. The plan routes 14 nets again: the 5 outputs of
# the spare gates, the 3 tie nets that lose spare inputs, the 3 nets that leave a register's D pin (two of them to
# feed a spare instead), and 3 more nets that gain spare inputs. No other net may be rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14
# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The timing views are the PDK's own, as the layout flow reads them.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every register's reset directly, timed by its port budget"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, registered on assertion and release by the reset synchronizers of each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.acknowledge"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_address", "u_register_port.held_write", "u_register_port.held_wdata", "u_control_registers.held_rdata"]
reason = "request words held on reg_clk and read data held on clk, read only after the synchronized handshake level"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# POWER
[power]
workload = "test=workload,seed=3"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Supply taps of the frozen outline: six TopMetal1 pins per net on the tap line at mid-height, on the strap pair
# at each tap x = (i + 0.5) W / 6 with W = 2,776.32 um, VDD 5 um west of it and VSS 5 um east.
sources.VDD = [["TopMetal1", 226.36, 871.29], ["TopMetal1", 689.08, 871.29], ["TopMetal1", 1151.80, 871.29], ["TopMetal1", 1614.52, 871.29], ["TopMetal1", 2077.24, 871.29], ["TopMetal1", 2539.96, 871.29]]
sources.VSS = [["TopMetal1", 236.36, 871.29], ["TopMetal1", 699.08, 871.29], ["TopMetal1", 1161.80, 871.29], ["TopMetal1", 1624.52, 871.29], ["TopMetal1", 2087.24, 871.29], ["TopMetal1", 2549.96, 871.29]]
