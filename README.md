# Spectrum density and mask-trigger engine

The density engine is the block of a real-time spectrum analyzer chip that sits between the FFT and the display and acquisition logic. It takes overlapped 256-bin complex spectra, converts each bin to a level in dB, draws the trace of every spectrum into a persistence bitmap of 256 columns by 104 rows of 16-bit hit counts, held in 13 SRAM banks, and raises a trigger when a bin breaks a per-bin frequency mask. A 64-bit stream reads the bitmap out, and a request/acknowledge register port loads the mask and the settings. It is built in IHP SG13G2 at 120 MHz as one flat level, `density_engine`, with about 30,500 synthesized cells and 14 SRAM macros.

![Final layout of the density engine, drawn by flow/picture.tcl from the routed design](doc/images/layout.png)

![Release 1.1: the five spare gates that the ECO used (red) and the registers that they feed (yellow), drawn by scripts/eco_picture.py on the release 1.1 GDS](doc/images/eco_spares.png)

## Release 1.1

Release 1.1 is commit 639ea87. It builds revision 2 of the interface specification, in which COMMAND.clear_counters also restarts the count of the periodic decay and ID reads 0x44450D02, as a metal-only ECO on the finished database of release 1.0. The RTL, constraints and flow of release 1.0 are unchanged; the change lives in patches under `eco/`, which make applies to copies in the build folder, and in the ECO stage `flow/eco.tcl`. Five spare gates that the layout already held now carry the new logic, no cell was added, removed, resized or moved, and 14 nets were routed again (`runs/release_1_1.rst`). Its figures come from `make signoff` run once from a clean checkout of that commit with an empty build folder at 8 threads, which builds and signs off release 1.0 and then release 1.1, and its release verdict from `signoff run signoff/density_engine_eco1.toml --release` on that run's result.

- Sign-off of release 1.1 (`signoff/density_engine_eco1.toml`): **SIGNOFF OPEN, 29 checks passed**, so the block is **not signed off**. drc is open on rule TM2.c alone, as in release 1.0 (see TopMetal2). The frozen check (pins, pin order, outline, placement, clock tree, base layers and the netlist but the five spares and the three registers that they feed) and the ECO's goals pass, and equivalence with the patched RTL is proved.
- Release run: **SIGNOFF FAIL** on the same single item, TM2.c; the other 29 checks pass with the same figures, frozen, goals and record included.
- Project checks on the release 1.1 layout: all pass (scan shift through the 8 chains, no unknown control output after reset, clock tree at three corners, decap, spares with 5 used, floorplan, empty TopMetal2, hand-off views against the layout, base layers and fill against release 1.0, and each check's bad input).
- Every slack of release 1.0 stays non-negative in both modes at every corner and moves by 0.03 ps at most; the worst path through a new gate keeps +2.586 ns of setup.
- For the chip nothing changes at the pins or in the abstract; the timing views move by 3.3 ps at most. `doc/integration.rst` says what changed.

How to build each release from this checkout:

| Release | Build | Views | Sign-off |
|---|---|---|---|
| 1.1 (revision 2) | `make eco` | `make handoff`, in `build/density_engine/eco1/handoff` | `make signoff-1.1` |
| 1.0 (revision 1) | `make backend` | `make handoff-1.0`, in `build/density_engine/handoff` | `make signoff-1.0` |

`make signoff` runs both, release 1.0 first, one whole sign-off run at a time.

## Release 1.0

Release 1.0 is commit 22f204a. Its figures come from `make signoff` run once from a clean checkout of that commit with an empty build folder at 8 threads, and its release verdict from `signoff run signoff/density_engine.toml --release` on that run's result (`runs/release_1_0.rst`). Later commits change documentation only, until release 1.1, which builds on it and leaves its layout as it is. RTL freeze is at commit 188a696, with the outline fixed in `flow/outline.tcl`.

- Sign-off: **SIGNOFF OPEN**, so the block is **not signed off**. Every check of the sign-off command passes but drc, and drc is open on rule TM2.c alone, the kit's global TopMetal2 density, on a layer that the specification gives to the chip grid (see TopMetal2). `signoff/pending` lists it as a limitation of the sign-off command for a block (`tool:`), and the project's TopMetal2 check of the final GDS stands in.
- Release run: **SIGNOFF FAIL** on the same single item. Under the release bars nothing may stay open, so TM2.c fails there; the other 28 checks pass with the same figures, record included.
- Project checks: all pass on the final layout (scan shift through the 8 chains, no unknown control output after reset, clock tree at three corners, decap, spares, floorplan, empty TopMetal2, hand-off views against the layout, and each check's bad input).
- Passing, though not signed off while TM2.c stands: function (testbench, coverage, mutants, gate-level runs), equivalence, timing at three corners in both modes, electrical rules, clocks, crossings, constraints and exceptions, power and static IR drop, routing, antennas, LVS, and DRC but TM2.c.
- Not checked by the block: TopMetal2 density over the block (the chip's), the inside of the kit's SRAMs (black boxes to DRC and LVS), dynamic IR drop and glitch power (not analysed), and the scan shift mode in the Liberty views (functional mode only).

## TopMetal2

TopMetal2 belongs to the chip grid, and the block's routing ends at TopMetal1, so the block holds no shape on TopMetal2, fill included. The TopMetal2 density over the block's area is met at the chip level by the grid and the chip's own fill. The sign-off command's density deck judges every layer of the kit, so its DRC reports rule TM2.c (0.00% against 25%) while every other density rule of the same run passes. In its place, `checks/topmetal2.py` reads the final GDS and fails on any shape on TopMetal2 (layer 134, every datatype) in any cell. It is a step of `make check-targets`, and so of `make signoff`, and finds 0 shapes. `make test-cases` runs it on the bad GDS of `tests/cases/topmetal2_shape.py` and passes only if the check fails there.

## Targets and results

Measured on release 1.1 by `make signoff` from a clean checkout of commit 639ea87: the sign-off command's figures for `density_engine_eco1` (recorded in `runs/signoff.csv`) and the project's own checks of the same run (`runs/release_1_1.rst`). Timing is with extracted parasitics and 5% OCV. Release 1.0's figures are in `runs/release_1_0.rst` and differ only where the table says so.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 8.333 ns at the slow corner, 250 ps uncertainty | worst slack +0.986 ns in `func`, +7.184 ns in `shift` |
| Hold | slow and fast corners, 50 ps uncertainty | worst slack +0.100 ns (fast) |
| Port budgets | FFT 3.3 ns, readout 3.8 ns, trigger 4.2 ns, register port 8 ns | met in both modes at every corner |
| Clock insertion and skew | at most 3.0 ns and 0.6 ns over every sink | 1.60 ns and 0.43 ns at the slow corner over 4,186 sinks, 14 SRAM clock pins included |
| Trigger latency | at most 12 cycles | 11 cycles (`trigger_latency`) |
| Throughput | one bin every two cycles | 512.0 cycles a spectrum (`spectrum_cycles`) |
| Size | about 31,000 cells | 30,602 synthesized cells with 13 banks, laid out in release 1.0 and kept; the patched RTL synthesizes to 30,620 |
| Outline | about 1.6:1 at 53% starting utilization | 1.612:1 at 52.98%, core 2,736.00 x 1,697.22 um |
| Die area | at most 4,838,000 um2 (locked goal) | 4,837,960 um2, die 2,776.32 x 1,742.58 um |
| Pin edges and layers | FFT west, readout and trigger east, register port south, Metal1 to TopMetal1 | floorplan check passes, no wire on TopMetal2 |
| Static IR drop | 2% at 1.25 times peak power, 1.6% at peak | 0.35% on VDD, 0.39% on VSS at 38.9 mW |
| Power | estimate on the workload run | 38.86 mW at the typical corner (38.8596 against 38.8592 in release 1.0) |
| Antennas | clean final route | 0 violations at sign-off, and 0 markers from the kit's antenna deck in its stricter form |
| Fill | metal and active density rules | every layer but TopMetal2: Activ 36.97%, GatPoly 19.09%, Metal1 to Metal5 43.27 to 50.51%, TopMetal1 39.61% (TopMetal2 is the chip's) |
| Decap | at least 5% of standard-cell area | 5.98% |
| Spare cells | about 1% of instances, every flop within 150 um | 90 groups, 5 gates used by the ECO, 355 cells free (0.90%), farthest flop 137 um |
| ECO: base layers | no cell added, removed, resized or moved (goals of the ECO's configuration) | 0, 0, 0 and 0; frozen check passes; GDS below the first metal unchanged |
| ECO: rerouted nets | at most 14, the nets whose pins the plan changes | 14 |
| Revision 2 | clear_counters restarts the periodic count; ID 0x44450D02 | bench runs `clear_period` and `clear_race` pass, the release 1.0 bench fails on the new RTL and the new bench on the old; equivalence with the patched RTL proved |
| DRC and LVS | clean on the GDS with fill, decap and spares | LVS clean; DRC clean but TM2.c (open, `tool:` row) |
| Full scan | every flop in a chain | 4,258 flops in 8 chains, shifted through on the final netlist |
| Memory BIST, clock gating | shown on the final netlist | the testbench's BIST run and every other run pass on the final netlist |
| Testbench | self-checking, coverage and mutants | 12 runs pass; lines 100%, branches 99.7%; mutants 28 of 30 and 18 of 20 |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench, coverage and mutants), the same lock, design and testbench checks of release 1.1 on the patched copy of the sources, the flow through global placement and scan stitching with its checks, the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed design, the floorplan and scan check, and the project's own checks on their bad inputs, each of which must fail. It takes about five minutes. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis to detailed placement |
| `make backend` | clock tree, routing, decap, spares, fill, GDS and hand-off views |
| `make signoff` | from a clean checkout: both releases in turn, each with its flow to the GDS with fill, its hand-off folder, the whole sign-off run and every project check (scan, unknowns after reset, targets, views against the layout, bad inputs, and for release 1.1 its GDS against release 1.0's); it passes only on SIGNOFF PASS for both. About 80 minutes at `THREADS=8` |
| `make eco`, `make signoff-1.1` | release 1.1: the patched sources (`make eco-src`), their synthesis, the spare-gate plan, the ECO stage, GDS, fill, views and picture; and its sign-off alone |
| `make signoff-1.0` | release 1.0's sign-off alone |
| `make handoff`, `make handoff-1.0` | every hand-off view of release 1.1 in `build/density_engine/eco1/handoff`, and of release 1.0 in `build/density_engine/handoff` |
| `make check-views`, `make check-views-1.0` | the hand-off views of each release held to its layout (`runs/views.rst`) |
| `make test-cases`, `make check-views-cases` | the project's checks on their bad inputs under `tests/cases/` |
| `make model` | the two protocol models (needs the Debian package rumur) |

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the synthesis, layout, simulation and equivalence tools named in the tool notes under [tools/](tools/), which also say which tool runs each step.

The hand-off to chip integration is described in `doc/integration.rst`: the views and where make puts them, pins, clocks and latency, port budgets, resets, scan, BIST, supply taps, the chip's own tasks and every figure that the chip needs, each naming its run.

## Open items

| Item | Figure | Reason |
|---|---|---|
| drc rule/TM2.c, both configurations | TopMetal2 density 0.00% against 25% | `tool:` the sign-off command's density deck judges every layer of the kit, and the specification gives TopMetal2 to the chip grid; `checks/topmetal2.py` stands in |
| Shift-mode setup slack | +7.184 ns against +7.186 ns on the earlier layout | 2 ps less on a register-port crossing (`held_wdata[19]` to `access_write_data[19]`, 0.83 ns of path against an 8.333 ns bound) after the supply via stacks were narrowed; repair found no move worth its cost. No limit is at stake |
| Four surviving mutants | 28 of 30 and 18 of 20 caught | three lost resets that act only in a reset's first cycle and one idle SRAM enable change nothing at the ports; the bench cannot reach inside the block, and each is listed with its reason in `doc/verification.rst` |
| Revision 2 bench | `clear_period`, `clear_race` pass | the cycle of a register access is not visible at the ports, so a restart a few cycles late but before the acknowledge passes; two meeting cases are neither modelled nor driven; listed in `doc/verification.rst` |
| Estimates | power 38.86 mW, static IR 0.35% / 0.39% | activity from a simulation without cell delays, power at the typical corner only, ideal supplies at the taps, no dynamic drop |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/log2_table.v` is generated by `scripts/gen_log2_table.py` |
| `tb/`, `model/` | the top-level testbench, the bit-exact reference model, and the protocol models, as in release 1.0 |
| `eco/` | the patches of revision 2 to the RTL, model, testbench and bench runs, which make applies to copies in the build folder |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `tools/`, `scripts/` | the layout flow, one script per stage, and the tool layer |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configurations of release 1.0 and 1.1, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the floorplan, verification and design review notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
