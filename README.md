# Spectrum density and mask-trigger engine

The density engine is the block of a real-time spectrum analyzer chip that sits between the FFT and the display and acquisition logic. It takes overlapped 256-bin complex spectra, converts each bin to a level in dB, draws the trace of every spectrum into a persistence bitmap of 256 columns by 104 rows of 16-bit hit counts, held in 13 SRAM banks, and raises a trigger when a bin breaks a per-bin frequency mask. A 64-bit stream reads the bitmap out, and a request/acknowledge register port loads the mask and the settings. It is built in IHP SG13G2 at 120 MHz as one flat level, `density_engine`, with about 30,500 synthesized cells and 14 SRAM macros.

![Final layout of the density engine, drawn by flow/picture.tcl from the routed design](doc/images/layout.png)

The design is **not signed off**. The layout was rebuilt at commit 149cdb7 with narrower supply via stacks, which removed the last global-route overflow (`runs/power_grid_vias.rst`). A sign-off run of that layout with every check but the function group and the record (`signoff run --only ...`, build of 149cdb7) passed 22 checks, with drc open on TM2.c alone and goals failing only for the bench figures that this run left out. TM2.c is the kit's global TopMetal2 density of 25% on a layer that the specification gives to the chip grid; `signoff/pending` lists it as a limitation of the sign-off command (`tool:`), and the project's TopMetal2 check of the final GDS stands in. The last complete `make signoff` from a clean checkout is that of b0d37d4 on the earlier layout (SIGNOFF OPEN, drc open on TM2.c). A clean `make signoff` and a `--release` run of the rebuilt layout were not run. RTL freeze is at commit 188a696, with the outline fixed in `flow/outline.tcl`.

## TopMetal2

TopMetal2 belongs to the chip grid, and the block's routing ends at TopMetal1, so the block holds no shape on TopMetal2, fill included. The TopMetal2 density over the block's area is met at the chip level by the grid and the chip's own fill. The sign-off command's density deck judges every layer of the kit, so its DRC reports rule TM2.c (0.00% against 25%) while every other density rule of the same run passes. In its place, `checks/topmetal2.py` reads the final GDS and fails on any shape on TopMetal2 (layer 134, every datatype) in any cell. It is a step of `make check-targets`, and so of `make signoff`, and finds 0 shapes. `make test-cases` runs it on the bad GDS of `tests/cases/topmetal2_shape.py` and passes only if the check fails there.

## Targets and results

Measured on the rebuilt layout of commit 149cdb7 by the sign-off run described above and by the project's own checks, except where a row names the routing close run (RTL at 188a696, flow at 404d850, figures in `runs/signoff.csv`). Timing is with extracted parasitics and 5% OCV.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 8.333 ns at the slow corner, 250 ps uncertainty | worst slack +0.986 ns in `func`, +7.184 ns in `shift` |
| Hold | slow and fast corners, 50 ps uncertainty | worst slack +0.100 ns (fast) |
| Port budgets | FFT 3.3 ns, readout 3.8 ns, trigger 4.2 ns, register port 8 ns | met in both modes at every corner |
| Clock insertion and skew | at most 3.0 ns and 0.6 ns over every sink | 1.60 ns and 0.43 ns at the slow corner, 14 SRAM clock pins included (routing close run) |
| Trigger latency | at most 12 cycles | 11 cycles (`trigger_latency`) |
| Throughput | one bin every two cycles | 512.0 cycles a spectrum (`spectrum_cycles`) |
| Size | about 31,000 cells | 30,602 synthesized cells with 13 banks |
| Outline | about 1.6:1 at 53% starting utilization | 1.612:1 at 52.98%, core 2,736.00 x 1,697.22 um |
| Pin edges and layers | FFT west, readout and trigger east, register port south, Metal1 to TopMetal1 | floorplan check passes, no wire on TopMetal2 |
| Static IR drop | 2% at 1.25 times peak power, 1.6% at peak | 0.35% on VDD, 0.39% on VSS at 38.9 mW |
| Antennas | clean final route | 0 violations |
| Fill | metal and active density rules | every layer but TopMetal2 (open item) |
| Decap | at least 5% of standard-cell area | 6.00% (routing close run) |
| Spare cells | about 1% of instances, every flop within 150 um | 90 groups, 0.92%, farthest flop 137 um |
| DRC and LVS | clean on the GDS with fill, decap and spares | LVS clean; DRC clean but TM2.c |
| Full scan | every flop in a chain | 4,258 flops in 8 chains, shifted through on the final netlist |
| Memory BIST, clock gating | shown on the final netlist | the testbench's BIST run and every other run pass on the final netlist |
| Testbench | self-checking, coverage and mutants | 10 runs pass; lines 100%, branches 99.7%; mutants 28 of 30 and 18 of 20 |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench and mutants), the flow through global placement and scan stitching with its checks, the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed design, and the floorplan and scan check. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis to detailed placement |
| `make backend` | clock tree, routing, decap, spares, fill, GDS and hand-off views |
| `make signoff` | the whole sign-off from a clean checkout to GDS, the hand-off folder, and the project's own checks |
| `make handoff` | every hand-off view in `build/density_engine/handoff` |
| `make check-views` | the hand-off views held to the layout (`runs/views.rst`) |
| `make test-cases` | the TopMetal2 check on its bad input |
| `make model` | the two protocol models (needs the Debian package rumur) |

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the synthesis, layout, simulation and equivalence tools named in the tool notes under [tools/](tools/), which also say which tool runs each step.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/log2_table.v` is generated by `scripts/gen_log2_table.py` |
| `tb/`, `model/` | the top-level testbench, the bit-exact reference model, and the protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `tools/`, `scripts/` | the layout flow, one script per stage, and the tool layer |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the floorplan, verification and design review notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
