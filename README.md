# Spectrum density and mask-trigger engine

The density engine is the block of a real-time spectrum analyzer chip that sits between the FFT and the display and acquisition logic. It takes overlapped 256-bin complex spectra, converts each bin to a level in dB, draws the trace of every spectrum into a persistence bitmap of 256 columns by 104 rows of 16-bit hit counts, held in 13 SRAM banks, and raises a trigger when a bin breaks a per-bin frequency mask. A 64-bit stream reads the bitmap out, and a request/acknowledge register port loads the mask and the settings. It is built in IHP SG13G2 at 135 MHz as one flat level, `density_engine`, with 29,890 synthesized cells and 14 SRAM macros.

![Final layout of release 2.1, drawn by flow/picture.tcl from the routed design](doc/images/layout.png)

## Release 2.1

Release 2.1 is commit c3c4fe4: release 2.0 with less power and fewer cells, at the same grade (`clk` at 7.407 ns), in the same outline, with the same pins, abstract and memories and the same function (revision 2, ID 0x44450D02, the same locked testbench), so that it drops into the chip floorplan in the place of releases 1.1 and 2.0. Its figures come from `make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record` in a clean checkout of 8de517a, whose recorded `runs/signoff.csv` c3c4fe4 adds. A second `make signoff THREADS=8` in a clean checkout of c3c4fe4 rebuilt the same synthesized netlist, final DEF and final netlist with the same figures (41 min 36 s), and its release verdict comes from `signoff run signoff/density_engine.toml --release` on that result (`runs/release_2_1.rst`).

- Sign-off: **SIGNOFF OPEN, 28 checks passed** (record among them), so the block is **not signed off**. drc is open on rule TM2.c alone, the kit's global TopMetal2 density, on a layer that the specification gives to the chip grid (see TopMetal2). Timing passes at 7.407 ns at all three corners in both modes, and the release's goals pass.
- Release run: **SIGNOFF FAIL** on the same single item (drc, TM2.c), 28 passed with goals and record, since nothing may stay open under the release bars.
- Project checks: all pass, the new ones among them: no buffer or inverter on a tie net (`make check-ties`), and the release targets against release 2.0's own figures (`make release-targets`).
- Against release 2.0, measured on both layouts by the same commands (`runs/power_baseline_2_0.rst`): power outside the SRAMs on the whole workload window 14.02 mW against 24.78 mW (-43%), SRAM power there 67.79 mW against 70.91 mW, peak power 139.74 mW against 159.06 mW, 35,174 placed standard cells without fill, decap and spares against 39,686, and 584,892 um2 against 616,784 um2 (-5.2%), with no buffer left on a tie net (986 before).
- What changed: 74 clock gates that replace 963 hold multiplexers, each enabled by its own unit's work; per-stage gates in the magnitude pipeline that hold the squarers' operands between bins; no decay write-back of an all-zero word; tie cells shared by up to 8 neighbouring loads with no buffer, the SRAMs' tied pins included; and the routed repair at its intended 0.05 ns setup margin with sizing down and hold last.
- Open: TM2.c (`tool:`), and the items under Open items.

## Releases

| Release | Commit | `clk` | Function | Build and sign-off | Verdict |
|---|---|---|---|---|---|
| 2.1 | c3c4fe4 | 135 MHz | revision 2, clock and data gating | `make signoff` in a clean checkout of this commit | SIGNOFF OPEN (TM2.c) |
| 2.0 | c1c69ac | 135 MHz | revision 2 | `git checkout c1c69ac && make signoff` | SIGNOFF OPEN (TM2.c) |
| 1.1 | 639ea87 | 120 MHz | revision 2, metal-only ECO of 1.0 | `git checkout 639ea87 && make signoff-1.1` (`make signoff` there builds 1.0, then 1.1) | SIGNOFF OPEN (TM2.c) |
| 1.0 | 22f204a | 120 MHz | revision 1 | `git checkout 22f204a && make signoff` | SIGNOFF OPEN (TM2.c) |

Releases 1.0, 1.1 and 2.0 are rebuilt from their own commits, which hold their whole flow; release 2.0's figures are in `runs/release_2_0.rst`. A clean clone of 639ea87 still passes its `make ci` on this machine (`ci: 7 passed, 0 failed`, `runs/release_2_0.rst`). Their recorded power of 38.86 mW and drop of 0.35% / 0.39% left out about two thirds of the SRAMs' access energy; corrected by scaling from the 135 MHz layout, they are about 83 mW on the workload and 139 mW at peak, with about 0.66% / 0.73% of drop at peak (`runs/power_macros.rst`, `doc/integration.rst`).

## TopMetal2

TopMetal2 belongs to the chip grid, and the block's routing ends at TopMetal1, so the block holds no shape on TopMetal2, fill included. The TopMetal2 density over the block's area is met at the chip level by the grid and the chip's own fill. The sign-off command's density deck judges every layer of the kit, so its DRC reports rule TM2.c (0.00% against 25%) while every other density rule of the same run passes. In its place, `checks/topmetal2.py` reads the final GDS and fails on any shape on TopMetal2 (layer 134, every datatype) in any cell. It is a step of `make check-targets`, and so of `make signoff`, and finds 0 shapes. `make test-cases` runs it on the bad GDS of `tests/cases/topmetal2_shape.py` and passes only if the check fails there.

## Targets and results

Measured on release 2.1 by the release run named above: the sign-off command's figures (recorded in `runs/signoff.csv`) and the project's own checks of the same run (`runs/release_2_1.rst`). Timing is with extracted parasitics and 5% OCV.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 7.407 ns (135 MHz) at the slow corner, 250 ps uncertainty | worst slack +0.163 ns in `func` (the BIST inject select into bank 10's compare), +6.528 ns in `shift` |
| Hold | every corner, 50 ps uncertainty | worst slack +0.058 ns (fast, the register port's write data into the mask SRAM) |
| Port budgets | FFT 3.3 ns, readout 3.8 ns, trigger 4.2 ns, register port 8 ns, test ports a quarter of the period | met in both modes at every corner |
| Crossings and reset pins | bounded by one `clk` period, 7.407 ns | met; 13 exceptions over 322 endpoints, each with its reason |
| Clock insertion and skew | at most 3.0 ns and 0.6 ns over every sink | 1.81 ns and 0.40 ns at the slow corner over 4,347 sinks, 14 SRAM clock pins included |
| SRAM clock lead | 0.20 ns over its own bank's earliest read-data register, within 0.03 ns, slow corner | 0.194 to 0.209 ns over the 14 SRAMs |
| Trigger latency | at most 12 cycles | 11 cycles (`trigger_latency`) |
| Throughput | one bin every two cycles | 512.0 cycles a spectrum (`spectrum_cycles`) |
| Size | about 31,000 cells | 29,890 synthesized cells with 13 banks; 35,553 placed standard cells without fill and decap |
| Outline and pins | release 1.1's, so that the block drops into the same chip floorplan | die 2,776.32 x 1,742.58 um (4,837,960 um2); size, 218 pins and every obstruction equal to release 1.1's abstract |
| Die area | at most 4,838,000 um2 (locked goal) | 4,837,960 um2 |
| Pin edges and layers | FFT west, readout and trigger east, register port south, Metal1 to TopMetal1 | floorplan check passes, no wire on TopMetal2 |
| Power | peak workload, SRAM access energy included | 139.74 mW at the typical corner on the workload's busiest 1,024 cycles, 119.12 mW of it in the SRAMs; 81.81 mW over the whole workload window |
| Static IR drop | 2% at 1.25 times peak power, 1.6% at peak | 0.708% on the worst rail at 139.74 mW |
| Antennas | clean final route | 0 nets break an antenna rule |
| Fill | metal and active density rules | every layer but TopMetal2: Activ 37.01%, GatPoly 19.19%, Metal1 to Metal5 39.18 to 50.72%, TopMetal1 39.75% (TopMetal2 is the chip's) |
| Decap | at least 5% of standard-cell area | 6.01% |
| Spare cells | about 1% of instances, every flop within 150 um | 93 groups, 372 cells, farthest flop 137.2 um |
| DRC and LVS | clean on the GDS with fill, decap and spares | LVS clean; DRC clean but TM2.c (open, `tool:` row) |
| Full scan | every flop in a chain | 4,419 flops in 8 chains, shifted through on the final netlist |
| Memory BIST, clock gating | shown on the final netlist | the testbench's BIST run and every other run pass on the final netlist |
| Testbench | self-checking, coverage and mutants | 12 runs pass; lines 100%, branches 99.3%; mutants 28 of 30 and 18 of 20 |
| Tie-offs | no buffer between a tie cell and its loads, none driven by a constant outside the spares | 0 (986 in release 2.0); 978 tie cells with at most 8 loads |
| Cells against release 2.0 | at least 500 fewer and 3% less area, without fill, decap and spares | 35,174 cells and 584,892 um2 against 39,686 and 616,784 (-4,512, -5.2%) |
| Power against release 2.0 | outside the SRAMs on the whole window at least 15% lower; SRAM power there and peak power not higher | 14.02 against 24.78 mW (-43%); 67.79 against 70.91 mW; 139.74 against 159.06 mW |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench, coverage and mutants), the flow through global placement and scan stitching with its checks, the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed design, the floorplan and scan check, and the project's own checks on their bad inputs, each of which must fail (the clock-lead case builds the layout through routing for it). It takes about seven minutes. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis to detailed placement |
| `make backend` | clock tree, routing, SRAM clock trim, decap, spares, fill, GDS and hand-off views |
| `make signoff` | from a clean checkout: the flow to the GDS with fill, the hand-off folder, the whole sign-off run and every project check; it passes only on SIGNOFF PASS. About 50 minutes at `THREADS=8` |
| `make classes` | the worst path of each path class, and of each bank's read, at placement and after routing |
| `make check-clocks` | the clock check alone: insertion, skew and every SRAM's lead at three corners |
| `make macro-power`, `make tap-currents` | the SRAMs' counted access energy against a sign-off run's power, and the current of each supply tap |
| `make power-windows` | power by group and unit on the whole workload window and on the peak span (`PEAK_NS="FROM TO"` for another span), each from its own sign-off power run |
| `make load-ratios`, `make cell-count` | the share of cycles in which each register group loads, and the placed cells by type with their area and the buffers on tie nets |
| `make check-ties`, `make release-targets` | the final netlist's tie nets, and the release's power and cell targets against release 2.0's figures |
| `make handoff`, `make check-views` | every hand-off view in `build/density_engine/handoff`, and the views held to the layout and to release 1.1's abstract (`runs/views.rst`) |
| `make eco ECO_PATCHES=... ECO_CONFIG=...` | a metal-only ECO on the finished database with the layout's spare gates, as release 1.1 was built (`runs/release_1_1.rst`) |
| `make test-cases`, `make check-views-cases` | the project's checks on their bad inputs under `tests/cases/` |
| `make model` | the two protocol models (needs the Debian package rumur) |

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the synthesis, layout, simulation and equivalence tools named in the tool notes under [tools/](tools/), which also say which tool runs each step.

The hand-off to chip integration is described in `doc/integration.rst`: what changes for the chip from release 1.1, the views and where make puts them, pins, clocks and latency, port budgets, resets, scan, BIST, supply taps and the chip grid's share of the drop, the chip's own tasks and every figure that the chip needs, each naming its run.

## Open items

| Item | Figure | Reason |
|---|---|---|
| drc rule/TM2.c | TopMetal2 density 0.00% against 25% | `tool:` the sign-off command's density deck judges every layer of the kit, and the specification gives TopMetal2 to the chip grid; `checks/topmetal2.py` stands in |
| SRAM access energy in the sign-off's power | 119.12 mW of SRAM power on the peak span, of which the power analysis finds about three quarters | the analysis weighs each condition of an SRAM's access energy by independent pin duties, and the wrappers' enables are correlated on gated clocks; the configuration adds the rest per macro type (`macro_mw`), and `make macro-power` fails if the sum leaves the counted accesses by more than 2%. The values hold for this workload and must be derived again when it changes |
| Four surviving mutants | 28 of 30 and 18 of 20 caught | three lost resets that act only in a reset's first cycle change nothing at the ports, and a bank write enable stuck on makes extra SRAM reads of the word it holds, which changes power but not the bitmap; the bench cannot reach inside the block, and each is listed with its reason in `doc/verification.rst` |
| Revision 2 bench | `clear_period`, `clear_race` pass | the cycle of a register access is not visible at the ports, so a restart a few cycles late but before the acknowledge passes; two meeting cases are neither modelled nor driven; listed in `doc/verification.rst` |
| Estimates | power 139.74 mW, static IR 0.708% on the worst rail | activity from a simulation without cell delays, power at the typical corner only, ideal supplies at the taps, no dynamic drop; a workload that fills every frame slot could draw about 170 mW, not simulated |
| Release 1.1's power and drop | recorded 38.86 mW and 0.35% / 0.39% | left out about two thirds of the SRAM energy; corrected by scaling only (`runs/power_macros.rst`), its database was not measured again |
| SRAM clock lead trim | within 0.17 to 0.23 ns in the release run | the trim after routing sizes each SRAM's clock leaf on extracted wires; on one earlier layout it swung bank 0 between 0.16 and 0.18 ns and ended 0.023 ns off its aim, and the clock check then read 0.168 ns there. The release layout converged in one round, but the trim has no finer step than the leaf's cell sizes (`runs/release_2_1.rst`) |
| Peak power for the chip grid | 139.74 mW on the workload's busiest span | release 2.1 drops decay write-backs of all-zero words, so its busiest span is now noise spectra; a decay sweep over a bitmap with no all-zero word still writes every word back, and its SRAMs would draw about 130.6 mW as in release 2.0's peak span, 11.4 mW more; the workload does not reach that case and it was not simulated (`doc/integration.rst`) |
| Hold margin | +0.058 ns at the fast corner | the register port's write data into the mask SRAM, within the routed hold margin that the flow keeps (0.07 ns) and positive at sign-off, but lower than release 2.0's +0.095 ns |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/log2_table.v` is generated by `scripts/gen_log2_table.py` |
| `tb/`, `model/` | the top-level testbench (the locked copy), the bit-exact reference model, and the protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `tools/`, `scripts/` | the layout flow, one script per stage, release 1.1's abstract that the floorplan and views keep (`flow/abstract_1_1.txt`, generated by `checks/lef_frozen.py`), and the tool layer |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the floorplan, verification, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
