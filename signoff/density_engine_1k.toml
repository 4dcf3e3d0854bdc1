include = "signoff/density_engine_1k.limits.toml"
design = "designs/density_engine_1k.json"

[files]
synth = "build/density_engine_1k/1_synth.v"
def = "build/density_engine_1k/final/density_engine_1k.def"
gds = "build/density_engine_1k/final/density_engine_1k.gds"

# MODES
# The constraints take the core period from the design description that DESIGN_DESCRIPTION names.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DESIGN_DESCRIPTION = "designs/density_engine_1k.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DESIGN_DESCRIPTION = "designs/density_engine_1k.json" }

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
# The workload, its window, each macro's macro_mw and the supply taps are still to be set: the window comes from
# the power check of both spans of the peak run, and the taps from the frozen outline. Until then the whole peak
# run is the workload, with no window, no macro_mw and the analysis's own sources.
[power]
workload = "test=peak,seed=13"
