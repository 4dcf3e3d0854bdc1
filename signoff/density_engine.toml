include = "signoff/density_engine.limits.toml"
design = "design.json"

[files]
synth = "build/density_engine/1_synth.v"
def = "build/density_engine/final/density_engine.def"
gds = "build/density_engine/final/density_engine.gds"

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
workload = "test=peak,seed=13"
# The peak run is the specification's peak workload: a bitmap with a count in every word, noise whose every
# segment is one whole pass of the banks, the periodic decay sweep over the full bitmap and a readout. Its busiest
# 1,024 cycles of drawing and its full decay sweep were both taken through power on release 2.1's layout, 156.16 mW
# against 144.50 mW, so the window is the drawing span (runs/, the release 2.2 record).
from_ns = 91818
to_ns = 99403
# An SRAM's access energy is on its clock pin under conditions of A_MEN, A_WEN and A_REN, and power analysis
# weighs each condition by the product of the pins' duties over the whole window. These pins are correlated and
# the bank clocks are gated, so it finds only part of a macro's access energy. Each macro gets the rest of its
# counted access energy in this window here, which make macro-power derives and holds within 2%.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.863
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.864
# Supply taps of the frozen outline: six TopMetal1 pins per net on the tap line at mid-height, on the strap pair
# at each tap x = (i + 0.5) W / 6 with W = 2,776.32 um, VDD 5 um west of it and VSS 5 um east.
sources.VDD = [["TopMetal1", 226.36, 871.29], ["TopMetal1", 689.08, 871.29], ["TopMetal1", 1151.80, 871.29], ["TopMetal1", 1614.52, 871.29], ["TopMetal1", 2077.24, 871.29], ["TopMetal1", 2539.96, 871.29]]
sources.VSS = [["TopMetal1", 236.36, 871.29], ["TopMetal1", 699.08, 871.29], ["TopMetal1", 1161.80, 871.29], ["TopMetal1", 1624.52, 871.29], ["TopMetal1", 2087.24, 871.29], ["TopMetal1", 2549.96, 871.29]]

# GOALS
# Release 2.1 against release 2.0's own figures on its layout (runs/, the release 2.0 baseline record): the placed
# standard cells without fill and decap at least 500 fewer and 3% less in area. These two figures also count the
# spare groups' 376 cells and 8 antenna diodes, so the bounds are release 2.0's 40,070 cells and 620,238.1 um2 less
# 500 cells and 18,503.5 um2. The cell target without the spares, the power on the whole workload window, and the
# power on the workload run's busiest span against release 2.0's peak are checked by make release-targets, since
# the power here is taken on the peak run.
[[goal]]
figure = "placed_cells"
max = 39570

[[goal]]
figure = "cell_area_um2"
max = 601734.6
