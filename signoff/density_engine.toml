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
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Supply taps, filled in from the frozen outline: six TopMetal1 points per net at mid-height, x = (i + 0.5) W / 6.
# sources.VDD = [["TopMetal1", X, Y], ...]
# sources.VSS = [["TopMetal1", X, Y], ...]
