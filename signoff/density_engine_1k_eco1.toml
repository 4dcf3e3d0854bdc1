include = "signoff/density_engine_1k.limits.toml"
design = "build/density_engine_1k/eco1/src/design.json"

# Revision 3 of the derivative (single-shot trigger), built by a metal-only ECO on the release 3.2 layout. The
# function checks run on the patched copy of the sources, and equivalence is against the patched RTL as synthesized.

[files]
synth = "build/density_engine_1k/eco1/1_synth.v"
def = "build/density_engine_1k/eco1/final/density_engine_1k.def"
gds = "build/density_engine_1k/eco1/final/density_engine_1k.gds"

# FROZEN LAYOUT
# Everything of the release 3.2 main line below the first metal stays: cells, places, the clock tree, fill cells
# and decap. The netlist stays too, but for the 15 spare cells that the plan (eco/plan.tsv) wires in and the six
# cells whose pins it moves.
[frozen]
start = "build/density_engine_1k/final/density_engine_1k.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "base_layers", "netlist"]
except = ["_43112_", "_43126_", "_49879_", "_49881_", "spare_28_0", "spare_33_0", "spare_34_0", "spare_34_1", "spare_39_0", "spare_39_1", "spare_40_0", "spare_40_1", "spare_40_2", "spare_45_0", "spare_45_1", "spare_46_0", "spare_51_0", "spare_51_1", "spare_52_0", "u_engine.u_control_registers.ref_level[3]$_DFF_PP0_", "u_engine.u_control_registers.u_clock_gate.u_cell"]
reason = "revision 3 as a metal-only ECO. The spare register spare_40_2 becomes CONTROL.single_shot, a new sink of the register file's gated clock (leaf clknet_leaf_2__00889_) and of the core reset tree, and joins scan chain 1 between trigger_enable and ref_level[3], whose SCD pin moves to it. spare_34_1, spare_28_0, spare_34_0 and spare_33_0 are its hold multiplexer on CONTROL writes. spare_52_0 decodes the single-shot clear from the compare stage's raise; spare_45_0 and spare_45_1 clear the hold input of trigger_enable, whose multiplexer cells _49879_ and _49881_ take it in place of trigger_enable; spare_51_1 and spare_51_0 add the clear to the enable of the register file's clock gate u_engine.u_control_registers.u_clock_gate.u_cell, whose GATE pin moves. spare_46_0, spare_40_1 and spare_40_0 put single_shot on bit 1 of a CONTROL read through _43126_, and spare_39_1 and spare_39_0 set bit 0 of an ID read through _43112_ (revision 3). Every cell keeps its place and size"

# ECO TARGETS
# A metal-only change: no cell added, removed, resized or moved. The plan routes 36 nets again: its 15 new nets,
# the 9 tie nets that lose spare inputs, and 12 nets that gain or lose a pin (the raise, trigger_enable, the CONTROL
# write, write data bit 1, the gate's old enable, two read values and two address decodes, and the clock, reset and
# scan enable leaves). No other net may be rerouted.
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
max = 36

# MODES
# The constraints take the core period from the design description that DESIGN_DESCRIPTION names.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DESIGN_DESCRIPTION = "build/density_engine_1k/eco1/src/design.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DESIGN_DESCRIPTION = "build/density_engine_1k/eco1/src/design.json" }

# MACROS
# The timing views are the PDK's own, as the layout flow reads them.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# CROSSINGS
# The top wraps the engine as u_engine, so the flat names of its registers carry that prefix.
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
from = ["u_engine.u_register_port.request_level", "u_engine.u_register_port.acknowledge"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_engine.u_register_port.held_address", "u_engine.u_register_port.held_write", "u_engine.u_register_port.held_wdata", "u_engine.u_control_registers.held_rdata"]
reason = "request words held on reg_clk and read data held on clk, read only after the synchronized handshake level"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# POWER
[power]
workload = "test=peak,seed=13"
# The peak run is the specification's peak workload, with the fill, noise, sweep and readout of the base's at
# 208 rows. Its busiest 1,024 cycles of drawing and 1,024 cycles of its decay sweep were both taken through power on
# the derivative's first full layout, 181.53 mW against 171.24 mW, so the window is the drawing span (runs/, the
# release 3.0 record).
from_ns = 200000
to_ns = 208533
# An SRAM's access energy is on its clock pin under conditions of A_MEN, A_WEN and A_REN, and power analysis
# weighs each condition by the product of the pins' duties over the whole window. These pins are correlated and
# the bank clocks are gated, so it finds only part of a macro's access energy. Each macro gets the rest of its
# counted access energy in this window here, which make macro-power derives and holds within 2%.
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.476
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.766
# Supply taps of the frozen outline: six TopMetal1 pins per net on the tap line at mid-height, on the strap pair
# at each tap x = (i + 0.5) W / 6 with W = 3,502.08 um, VDD 5 um west of it and VSS 5 um east.
sources.VDD = [["TopMetal1", 286.84, 1098.09], ["TopMetal1", 870.52, 1098.09], ["TopMetal1", 1454.20, 1098.09], ["TopMetal1", 2037.88, 1098.09], ["TopMetal1", 2621.56, 1098.09], ["TopMetal1", 3205.24, 1098.09]]
sources.VSS = [["TopMetal1", 296.84, 1098.09], ["TopMetal1", 880.52, 1098.09], ["TopMetal1", 1464.20, 1098.09], ["TopMetal1", 2047.88, 1098.09], ["TopMetal1", 2631.56, 1098.09], ["TopMetal1", 3215.24, 1098.09]]
