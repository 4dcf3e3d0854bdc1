# Spectrum density and mask-trigger engine

The density engine is the block of a real-time spectrum analyzer chip that sits between the FFT and the display and acquisition logic. It takes overlapped 256-bin complex spectra, converts each bin to a level in dB, draws the trace of every spectrum into a persistence bitmap of 256 columns by 104 rows of 16-bit hit counts, held in 13 SRAM banks, and raises a trigger when a bin breaks a per-bin frequency mask. A 64-bit stream reads the bitmap out, and a request/acknowledge register port loads the mask and the settings. It is built in IHP SG13G2 at 135 MHz as one flat level, `density_engine`, with 29,890 synthesized cells and 14 SRAM macros.

![Final layout of release 2.2, drawn by flow/picture.tcl from the routed design](doc/images/layout.png)

## Release 2.2

Release 2.2 is commit f5de32d: release 2.1 with the gaps of its testbench closed, power and the static drop taken on the specification's peak workload, and an SRAM clock lead trim that ends inside its band on every layout. The RTL, grade (`clk` at 7.407 ns), outline, pins, abstract and memories are release 2.1's, and so is the function (revision 2, ID 0x44450D02), so it drops into the chip floorplan in the place of releases 1.1 to 2.1. Its figures come from `make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record` in a clean checkout of 1077b0d, whose recorded `runs/signoff.csv` f5de32d adds. A second `make signoff THREADS=8` in a clean checkout of f5de32d rebuilt the same synthesized netlist, final DEF and final netlist with the same figures (64 min). Its release verdict comes from `signoff run signoff/density_engine.toml --release` on that result (`runs/release_2_2.rst`).

- Sign-off: **SIGNOFF OPEN, 28 checks passed** (record among them), so the block is **not signed off**. drc is open on rule TM2.c alone, the kit's global TopMetal2 density, on a layer that the specification gives to the chip grid (see TopMetal2). Timing passes at 7.407 ns at all three corners in both modes, and the release's goals pass.
- Release run: **SIGNOFF FAIL** on the same single item (drc, TM2.c), 28 passed with goals and record, since nothing may stay open under the release bars.
- Project checks: all pass, release 2.1's targets against release 2.0 among them.
- Testbench: the bench is no longer a locked copy. Every run and check of revision 2 stays, and the sign-off's limit of twelve runs is kept by chaining two pairs of tests in one entry each. New are the `meeting` run (a periodic and a requested decay sweep at one boundary, and a DECAY_PERIOD write or a clear cut by each reset and by both in every `reg_clk` cycle of the transfer, 48 cuts, each followed by an access and a readout), tighter checks of the period restart after a clear and of FRAMING_ERRORS, and the `peak` run. The specification now states the outcome of each meeting case. Release 2.1's bench passes unchanged on this RTL (`make bench-regression`).
- Power: the `peak` run is the specification's peak workload, a bitmap with a count in every word, noise whose every segment is one whole pass of the 13 banks, the periodic decay sweep over the full bitmap and a readout. Its busiest 1,024 cycles of drawing draw 156.13 mW (131.98 mW in the SRAMs) and are the sign-off's power window, against 144.49 mW for its full decay sweep. The static drop there is 0.766% on the worst rail.
- SRAM clock leads: the trim after routing is judged by the clock check's own figure and takes fine steps from the leaf cells' places and feeds. Every SRAM ends at 0.195 to 0.208 ns, and on the layout of 4634ee7, where bank 0 read 0.168 ns, the new trim gives 0.204 ns (`runs/sram_clock_trim.rst`).
- Open: TM2.c (`tool:`), and the items under Open items.

## Releases

| Release | Commit | `clk` | Function | Build and sign-off | Verdict |
|---|---|---|---|---|---|
| 2.2 | f5de32d | 135 MHz | revision 2, as 2.1; bench gaps closed, peak workload | `make signoff` in a clean checkout of this commit | SIGNOFF OPEN (TM2.c) |
| 2.1 | c3c4fe4 | 135 MHz | revision 2, clock and data gating | `git checkout c3c4fe4 && make signoff` | SIGNOFF OPEN (TM2.c) |
| 2.0 | c1c69ac | 135 MHz | revision 2 | `git checkout c1c69ac && make signoff` | SIGNOFF OPEN (TM2.c) |
| 1.1 | 639ea87 | 120 MHz | revision 2, metal-only ECO of 1.0 | `git checkout 639ea87 && make signoff-1.1` (`make signoff` there builds 1.0, then 1.1) | SIGNOFF OPEN (TM2.c) |
| 1.0 | 22f204a | 120 MHz | revision 1 | `git checkout 22f204a && make signoff` | SIGNOFF OPEN (TM2.c) |

Releases 1.0 to 2.1 are rebuilt from their own commits, which hold their whole flow; release 2.0's figures are in `runs/release_2_0.rst` and release 2.1's in `runs/release_2_1.rst`. A clean clone of 639ea87 still passes its `make ci` on this machine (`ci: 7 passed, 0 failed`, `runs/release_2_0.rst`). Their recorded power of 38.86 mW and drop of 0.35% / 0.39% left out about two thirds of the SRAMs' access energy; corrected by scaling from the 135 MHz layout, they are about 83 mW on the workload and 139 mW at peak, with about 0.66% / 0.73% of drop at peak (`runs/power_macros.rst`, `doc/integration.rst`).

## TopMetal2

TopMetal2 belongs to the chip grid, and the block's routing ends at TopMetal1, so the block holds no shape on TopMetal2, fill included. The TopMetal2 density over the block's area is met at the chip level by the grid and the chip's own fill. The sign-off command's density deck judges every layer of the kit, so its DRC reports rule TM2.c (0.00% against 25%) while every other density rule of the same run passes. In its place, `checks/topmetal2.py` reads the final GDS and fails on any shape on TopMetal2 (layer 134, every datatype) in any cell. It is a step of `make check-targets`, and so of `make signoff`, and finds 0 shapes. `make test-cases` runs it on the bad GDS of `tests/cases/topmetal2_shape.py` and passes only if the check fails there.

## Targets and results

Measured on release 2.2 by the release run named above: the sign-off command's figures (recorded in `runs/signoff.csv`) and the project's own checks of the same run (`runs/release_2_2.rst`). Timing is with extracted parasitics and 5% OCV.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 7.407 ns (135 MHz) at the slow corner, 250 ps uncertainty | worst slack +0.218 ns in `func` (bank 8's SRAM read into its read-data register), +6.490 ns in `shift` |
| Hold | every corner, 50 ps uncertainty | worst slack +0.068 ns (fast, `reg_rst_n` into its synchronizer in `shift`); +0.072 ns in `func` (bank 0's SRAM data input) |
| Port budgets | FFT 3.3 ns, readout 3.8 ns, trigger 4.2 ns, register port 8 ns, test ports a quarter of the period | met in both modes at every corner |
| Crossings and reset pins | bounded by one `clk` period, 7.407 ns | met; 13 exceptions over 322 endpoints, each with its reason |
| Clock insertion and skew | at most 3.0 ns and 0.6 ns over every sink | 1.79 ns and 0.39 ns at the slow corner over 4,347 sinks, 14 SRAM clock pins included |
| SRAM clock lead | 0.20 ns over its own bank's earliest read-data register, within 0.03 ns, slow corner | 0.195 to 0.208 ns over the 14 SRAMs; 0.204 ns for bank 0 on the layout of 4634ee7 with the new trim (0.168 ns before) |
| Trigger latency | at most 12 cycles | 11 cycles (`trigger_latency`) |
| Throughput | one bin every two cycles | 512.0 cycles a spectrum (`spectrum_cycles`) |
| Size | about 31,000 cells | 29,890 synthesized cells with 13 banks; 35,535 placed standard cells without fill and decap |
| Outline and pins | release 1.1's, so that the block drops into the same chip floorplan | die 2,776.32 x 1,742.58 um (4,837,960 um2); size, 218 pins and every obstruction equal to release 1.1's abstract |
| Die area | at most 4,838,000 um2 (locked goal) | 4,837,960 um2 |
| Pin edges and layers | FFT west, readout and trigger east, register port south, Metal1 to TopMetal1 | floorplan check passes, no wire on TopMetal2 |
| Power | peak workload, SRAM access energy included | 156.13 mW at the typical corner on the peak run's busiest 1,024 cycles of drawing, 131.98 mW of it in the SRAMs; 144.49 mW on its full decay sweep; 81.80 mW over the whole workload window |
| Static IR drop | 2% at 1.25 times peak power, 1.6% at peak | 0.766% on the worst rail (`VSS`, 0.705% on `VDD`) at 156.13 mW; 0.743% on the decay sweep |
| Antennas | clean final route | 0 nets break an antenna rule |
| Fill | metal and active density rules | every layer but TopMetal2: Activ 37.01%, GatPoly 19.20%, Metal1 to Metal5 39.29 to 50.89%, TopMetal1 39.97% (TopMetal2 is the chip's) |
| Decap | at least 5% of standard-cell area | 6.01% |
| Spare cells | about 1% of instances, every flop within 150 um | 93 groups, 372 cells, farthest flop 131.2 um |
| DRC and LVS | clean on the GDS with fill, decap and spares | LVS clean; DRC clean but TM2.c (open, `tool:` row) |
| Full scan | every flop in a chain | 4,419 flops in 8 chains, shifted through on the final netlist |
| Memory BIST, clock gating | shown on the final netlist | the testbench's BIST run and every other run pass on the final netlist |
| Testbench | self-checking, coverage and mutants | 12 entries with 14 tests pass, on the RTL and on both netlists; lines 100%, branches 99.3%; mutants 28 of 30 and 18 of 20 |
| Tie-offs | no buffer between a tie cell and its loads, none driven by a constant outside the spares | 0 (986 in release 2.0); at most 8 loads on a tie cell |
| Cells against release 2.0 | at least 500 fewer and 3% less area, without fill, decap and spares | 35,156 cells and 584,794 um2 against 39,686 and 616,784 (-4,530, -5.2%) |
| Power against release 2.0 | outside the SRAMs on the whole window at least 15% lower; SRAM power there, and power on the workload run's busiest span, not higher than release 2.0's | 14.01 against 24.78 mW (-43%); 67.79 against 70.91 mW; 139.72 against 159.06 mW |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench, coverage and mutants), the flow through global placement and scan stitching with its checks, the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed design, the floorplan and scan check, and the project's own checks on their bad inputs, each of which must fail (the clock-lead case builds the layout through routing for it). It took 15 minutes on a clean checkout with an empty `HOME`, beside a release run on the same machine (`runs/release_2_2.rst`). Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis to detailed placement |
| `make backend` | clock tree, routing, SRAM clock trim, decap, spares, fill, GDS and hand-off views |
| `make signoff` | from a clean checkout: the flow to the GDS with fill, the hand-off folder, the whole sign-off run and every project check; it passes only on SIGNOFF PASS. About 65 minutes at `THREADS=8` |
| `make classes` | the worst path of each path class, and of each bank's read, at placement and after routing |
| `make check-clocks` | the clock check alone: insertion, skew and every SRAM's lead at three corners |
| `make macro-power`, `make tap-currents` | the SRAMs' counted access energy against a sign-off run's power, and the current of each supply tap |
| `make power-windows` | power by group and unit on the workload run's whole window and on release 2.1's span of it, and on the sign-off's window of the peak run (`PEAK_NS="FROM TO"` for another span), each from its own sign-off power run; `make power-window-other OTHER_NS="FROM TO"` takes another span of the peak run, and `POWER_CHECKS=power,ir` adds the static drop |
| `make load-ratios`, `make cell-count` | the share of cycles in which each register group loads, and the placed cells by type with their area and the buffers on tie nets |
| `make check-ties`, `make release-targets` | the final netlist's tie nets, and the release's power and cell targets against release 2.0's figures |
| `make handoff`, `make check-views` | every hand-off view in `build/density_engine/handoff`, and the views held to the layout and to release 1.1's abstract (`runs/views.rst`) |
| `make eco ECO_PATCHES=... ECO_CONFIG=...` | a metal-only ECO on the finished database with the layout's spare gates, as release 1.1 was built (`runs/release_1_1.rst`) |
| `make bench-regression` | the testbench, model and design description of release 2.1 (`BENCH_COMMIT`, c3c4fe4 by default) in a scratch copy with this RTL, through the sign-off's design and bench checks |
| `make test-cases`, `make check-views-cases` | the project's checks on their bad inputs under `tests/cases/` |
| `make model` | the two protocol models (needs the Debian package rumur) |

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the synthesis, layout, simulation and equivalence tools named in the tool notes under [tools/](tools/), which also say which tool runs each step.

The hand-off to chip integration is described in `doc/integration.rst`: what changes for the chip from release 1.1, the views and where make puts them, pins, clocks and latency, port budgets, resets, scan, BIST, supply taps and the chip grid's share of the drop, the chip's own tasks and every figure that the chip needs, each naming its run.

## Open items

| Item | Figure | Reason |
|---|---|---|
| drc rule/TM2.c | TopMetal2 density 0.00% against 25% | `tool:` the sign-off command's density deck judges every layer of the kit, and the specification gives TopMetal2 to the chip grid; `checks/topmetal2.py` stands in. Tried again at sign-off 1.6d on release 2.2's GDS, with the same result |
| SRAM access energy in the sign-off's power | 131.98 mW of SRAM power on the peak span, of which the power analysis finds about three quarters | the analysis weighs each condition of an SRAM's access energy by independent pin duties, and the wrappers' enables are correlated on gated clocks; the configuration adds the rest per macro type (`macro_mw`), and `make macro-power` fails if the sum leaves the counted accesses by more than 2%. The values hold for this run and window and must be derived again when either changes |
| Four surviving mutants | 28 of 30 and 18 of 20 caught | three lost resets that act only in a reset's first cycle change nothing at the ports, and a bank write enable stuck on makes extra SRAM reads and rewrites of zeros, which changes power but not the bitmap; the new runs catch none of them, and each is listed with its reason in `doc/verification.rst` |
| Testbench weaknesses | `meeting`, `clear_period`, `clear_race` pass | a DECAY_PERIOD write shows no port its cycle, so a restart a few cycles late but before the acknowledge still passes for a write, and for a clear a restart 2 cycles late passes; `reg_rst_n` never cut a transfer before it reached the core, so the outcome "not performed" is allowed but not seen; FRAMING_ERRORS after a clear is bounded over the clear's window; listed in `doc/verification.rst` |
| Estimates | power 156.13 mW, static IR 0.766% on the worst rail | activity from a simulation without cell delays, power at the typical corner only, ideal supplies at the taps, no dynamic drop. The filled bitmap of the peak run is a transient, and the full decay sweep over it (144.49 mW) is an upper bound for that case |
| Release 1.1's power and drop | recorded 38.86 mW and 0.35% / 0.39% | left out about two thirds of the SRAM energy; corrected by scaling only (`runs/power_macros.rst`), its database was not measured again |
| Forecasts of the lead trim | up to 14 ps off for a new place or feed | moves and new feeds are forecast on estimates; the measured rounds and the return to the best state absorb this, and every SRAM ended inside its band on both layouts tried (`runs/sram_clock_trim.rst`) |
| Not run | | dynamic IR and electromigration, the DRC's extra rules and the stricter antenna deck, the SRAMs' insides, `make classes` on the release layout, the bench in the four-state simulator |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/log2_table.v` is generated by `scripts/gen_log2_table.py` |
| `tb/`, `model/` | the top-level testbench, the bit-exact reference model, and the protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `tools/`, `scripts/` | the layout flow, one script per stage, release 1.1's abstract that the floorplan and views keep (`flow/abstract_1_1.txt`, generated by `checks/lef_frozen.py`), and the tool layer |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the floorplan, verification, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
