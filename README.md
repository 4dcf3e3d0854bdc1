# Spectrum density and mask-trigger engine

The density engine is the block of a real-time spectrum analyzer chip that sits between the FFT and the display and acquisition logic. It takes overlapped 256-bin complex spectra, converts each bin to a level in dB, draws the trace of every spectrum into a persistence bitmap of 16-bit hit counts held in 13 SRAM banks, and raises a trigger when a bin breaks a per-bin frequency mask. A 64-bit stream reads the bitmap out, and a request/acknowledge register port loads the mask and the settings. It is built in IHP SG13G2 as one flat level in two designs from the same RTL:

- `density_engine`, the base: 13 banks of 512 x 64 bits, a bitmap of 256 by 104 rows, `clk` at 135 MHz, 29,890 synthesized cells and 14 SRAM macros. Its hand-off is release 2.2 (f5de32d).
- `density_engine_1k`, the derivative of release 3.0: 13 banks of 1,024 x 64 bits, 256 by 208 rows for a display with twice the vertical resolution, `clk` at 120 MHz, 30,234 synthesized cells and 14 SRAM macros, in an outline of its own.

![Final layout of release 2.2, the base, drawn by flow/picture.tcl from the routed design](doc/images/layout.png)

![Final layout of the derivative density_engine_1k in release 3.0, drawn the same way](doc/images/layout_1k.png)

## Release 3.0

Release 3.0 adds the derivative `density_engine_1k` and keeps the base's hand-off at release 2.2. The bank depth is a parameter of the RTL (`BANK_ROWS`, 8 or 16), `density_engine_1k` is a top of its own file that holds the engine with 16 rows a bank and nothing else, and the function is revision 2 in both (ID 0x44450D02 in the base, 0x44454D02 in the derivative, whose depth field the specification defines). The figures come from `make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record` in a clean checkout of cdcabb5 with an empty `HOME`, which built and signed off both designs side by side in 62 minutes, and whose recorded `runs/signoff.csv` 19c0257 adds. The release verdicts come from `signoff run signoff/NAME.toml --release` on that result at 19c0257 (`runs/release_3_0.rst`).

- Derivative: **SIGNOFF OPEN, 28 checks passed**, so it is **not signed off**. drc is open on rule TM2.c alone, the kit's global TopMetal2 density, on a layer that the specification gives to the chip grid (see TopMetal2). Timing passes at 8.333 ns at all three corners in both modes, every SRAM's clock lead is 0.195 to 0.210 ns by the clock check, power on its peak run is 181.11 mW and the static drop 1.00%. Every project check passes.
- Base from the main line: **SIGNOFF OPEN, 28 passed**, release 2.2's verdict, and its 22 recorded figures came out equal to release 2.2's, so `runs/signoff.csv` kept its rows. Its synthesized netlist is proved equal to release 2.2's RTL (`make equivalence-release`), release 2.2's bench passes unchanged on it (`make bench-regression BENCH_COMMIT=f5de32d`), and every project check passes.
- Byte for byte: the base's synthesized netlist, final DEF and final netlist are release 2.2's except for names. The bank's SRAM is now chosen by a generate block, so the 13 bank macros are `g_bank[N].u_bank.u_sram.u_wrapper.u_macro` where release 2.2 had `g_bank[N].u_bank.u_sram.u_macro`, and the 16 SRAM clock leaf cells of the trim are named after them. With these names mapped back, all three files equal those of a rebuild of f5de32d made beside it (`cmp`). With the block first named `g_sram`, the placement changed from global placement on, because the placer's result follows the order of the names, and the base's global route then overflowed one gcell edge (`runs/release_3_0.rst`).
- Release runs: **SIGNOFF FAIL** for each on the same single item (drc, TM2.c), 29 passed with goals and record (24 of 24 each, the base's against release 2.2's figures), since nothing may stay open under the release bars. They took 18 and 28 minutes side by side.
- CI: `.ci/run` on a clean clone with an empty `HOME` passed both designs, `ci: 12 passed, 0 failed`, in 14 min 33 s at 3738c04 (base 869 s, derivative 386 s side by side).
- Testbench: one bench for both designs, with the depth and top given by the defines of each design description. Every run of the base runs in the derivative with rows, lengths and windows derived from the depth, so rows 104 to 207 are drawn, decayed and read out. The bist run gained a phase that injects a BIST fail into every bank, which catches a mutant of the derivative's draw.
- Open: TM2.c (`tool:`) in both, and the items under Open items.

## Releases

| Release | Commit | `clk` | Function | Build and sign-off | Verdict |
|---|---|---|---|---|---|
| 3.0 | 19c0257 | 135 MHz base, 120 MHz derivative | revision 2; adds `density_engine_1k`, base as 2.2 | `make signoff` in a clean checkout of this commit builds both; the base's hand-off is 2.2's | SIGNOFF OPEN (TM2.c) in both |
| 2.2 | f5de32d | 135 MHz | revision 2, as 2.1; bench gaps closed, peak workload | `git checkout f5de32d && make signoff`; the base's hand-off | SIGNOFF OPEN (TM2.c) |
| 2.1 | c3c4fe4 | 135 MHz | revision 2, clock and data gating | `git checkout c3c4fe4 && make signoff` | SIGNOFF OPEN (TM2.c) |
| 2.0 | c1c69ac | 135 MHz | revision 2 | `git checkout c1c69ac && make signoff` | SIGNOFF OPEN (TM2.c) |
| 1.1 | 639ea87 | 120 MHz | revision 2, metal-only ECO of 1.0 | `git checkout 639ea87 && make signoff-1.1` (`make signoff` there builds 1.0, then 1.1) | SIGNOFF OPEN (TM2.c) |
| 1.0 | 22f204a | 120 MHz | revision 1 | `git checkout 22f204a && make signoff` | SIGNOFF OPEN (TM2.c) |

Releases 1.0 to 2.2 are rebuilt from their own commits, which hold their whole flow, and the base's hand-off to the chip stays release 2.2's database, against which the chip signed its grid. The main line's base build is a check of the shared RTL; release 2.0's figures are in `runs/release_2_0.rst` and release 2.1's in `runs/release_2_1.rst`. A clean clone of 639ea87 still passes its `make ci` on this machine (`ci: 7 passed, 0 failed`, `runs/release_2_0.rst`). Releases 1.0 and 1.1 recorded a power of 38.86 mW and drop of 0.35% / 0.39% left out about two thirds of the SRAMs' access energy; corrected by scaling from the 135 MHz layout, they are about 83 mW on the workload and 139 mW at peak, with about 0.66% / 0.73% of drop at peak (`runs/power_macros.rst`, `doc/integration.rst`).

## TopMetal2

TopMetal2 belongs to the chip grid, and the block's routing ends at TopMetal1, so the block holds no shape on TopMetal2, fill included. The TopMetal2 density over the block's area is met at the chip level by the grid and the chip's own fill. The sign-off command's density deck judges every layer of the kit, so its DRC reports rule TM2.c (0.00% against 25%) in both designs while every other density rule of the same run passes. In its place, `checks/topmetal2.py` reads the final GDS and fails on any shape on TopMetal2 (layer 134, every datatype) in any cell. It is a step of `make check-targets`, and so of `make signoff`, and finds 0 shapes in either design. `make test-cases` runs it on the bad GDS of `tests/cases/topmetal2_shape.py` and passes only if the check fails there.

## Targets and results

Measured by the release 3.0 run named above: the sign-off command's figures (recorded in `runs/signoff.csv`) and the project's own checks of the same run (`runs/release_3_0.rst`). The base's figures are release 2.2's, which the run reproduced. Timing is with extracted parasitics and 5% OCV, at the slow corner for setup and the fast one for hold.

| Target | Specification | Base `density_engine` | Derivative `density_engine_1k` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN on TM2.c alone (`tool:`), 28 passed, record equal to release 2.2's | OPEN on TM2.c alone (`tool:`), 28 passed |
| Core clock, setup | 7.407 ns base, 8.333 ns derivative, 250 ps uncertainty | +0.218 ns in `func` (bank 8's SRAM read), +6.490 ns in `shift` | +0.103 ns in `func` (the core reset tree into bank 5's clock gate enable), +7.465 ns in `shift`; bank reads +0.228 to +0.260 ns, each bank's in `runs/data/release_3_0/classes_1k.rpt` |
| Hold | every corner, 50 ps uncertainty | +0.068 ns | +0.103 ns |
| Port budgets | FFT 3.3 ns, readout 3.8 ns, trigger 4.2 ns, register port 8 ns, test ports a quarter period | met in both modes at every corner | met in both modes at every corner |
| Crossings and reset pins | bounded by one `clk` period | met; 13 exceptions over 322 endpoints | met at 8.333 ns; 13 exceptions over 322 endpoints |
| Clock insertion and skew | at most 3.0 ns and 0.6 ns over every sink | 1.79 and 0.39 ns over 4,347 sinks | 2.149 and 0.499 ns over 4,387 sinks, 14 SRAM clock pins included |
| SRAM clock lead | 0.17 to 0.23 ns by the clock check | 0.195 to 0.208 ns | 0.195 to 0.210 ns |
| Trigger latency | at most 12 cycles | 11 cycles | 11 cycles |
| Throughput | 512 cycles a spectrum on segments within 13 rows | 512.0 | 512.0 |
| Size | about 31,000 cells | 29,890 synthesized; 35,535 placed, 588,207 um2 | 30,234 synthesized (27,990 without buffers and ties); 36,800 placed, 599,391 um2 |
| Outline | base: release 1.1's; derivative: 53% at 1.6:1 from its first synthesis | die 2,776.32 x 1,742.58 um, abstract equal to release 1.1's | core 3,461.76 x 2,150.82 um at 52.98% and 1.61:1; die 3,502.08 x 2,196.18 um (7,691,198 um2) |
| Pin edges and layers | FFT west, readout and trigger east, register port south, Metal1 to TopMetal1 | floorplan check passes | floorplan check passes, pins from the derivative's pin plan |
| Power | peak workload, SRAM access energy included | 156.13 mW on the peak run's busiest 1,024 cycles of drawing (131.98 mW in the SRAMs) | 181.11 mW on the same span of its peak run (159.15 mW in the SRAMs) |
| Static IR drop | 1.6% at peak | 0.766% (`VSS`) | 1.00% (`VDD`, 11.98 mV), 0.97% (`VSS`) |
| Antennas, DRC, LVS | clean | 0 antenna nets; LVS clean; DRC clean but TM2.c | 0 antenna nets; LVS clean; DRC clean but TM2.c |
| Fill | metal and active density rules | every layer but TopMetal2, Activ 37.01% | every layer but TopMetal2: Activ 38.24%, GatPoly 18.04%, Metal1 to Metal5 43.55 to 54.73%, TopMetal1 42.51% |
| Decap | at least 5% of standard-cell area | 6.01% | 5.98% |
| Spare cells | about 1%, every flop within 150 um | 93 groups, farthest flop 131.2 um | 88 groups, 352 cells (0.99%), farthest flop 128.1 um |
| Tie-offs | no buffer on a constant outside the spares, at most 8 loads | 0 buffers | 0 buffers |
| Full scan | every flop in a chain, shifted on the final netlist | 4,419 flops in 8 chains | 4,459 flops in 8 chains |
| BIST, clock gating, four-state | on the final netlist | every run passes on both netlists (gatesim 24 of 24); X after reset passes | the same |
| Equivalence | netlists against the RTL | passes; synthesized netlist also equal to release 2.2's RTL | passes |
| Testbench | every run passes; coverage and mutants | 12 entries pass; lines 100%, branches 99.34%; mutants 26 of 30 and 18 of 20 | 12 entries pass, 36.5 s of simulation against 40 s; lines 100%, branches 99.34%; mutants 29 of 30 and 18 of 20 |

## Using the repository

The test command, which CI runs, is

    make ci

It runs both designs side by side, four threads each (14 min 33 s on a clean clone with an empty `HOME`, `runs/release_3_0.rst`), and for each the sign-off command's function checks (lock, design, testbench, coverage and mutants), the flow through global placement and scan stitching with its checks, the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed design and the floorplan and scan check. For the base it also proves the synthesized netlist against release 2.2's RTL and runs the project's own checks on their bad inputs, each of which must fail (the clock-lead case builds the layout through routing for it). Coverage and mutants therefore run on what each design elaborates, the derivative's own code (`sram_1024x64` and the depth-16 branches) included. `make ci DESIGN=density_engine_1k` runs one design. CI needs the project's history for release 2.2's RTL, and `.ci/run` fetches it when the checkout is shallow.

Every target builds into `build/DESIGN` from the inputs of `designs/DESIGN.mk`, with `DESIGN=density_engine` (the default) or `DESIGN=density_engine_1k` on the command line. A target that covers every design, such as `ci` or `signoff`, takes only the one that `DESIGN` names when it is given.

| Target | Does |
|---|---|
| `make place` | synthesis to detailed placement |
| `make backend` | clock tree, routing, SRAM clock trim, decap, spares, fill, GDS and hand-off views |
| `make signoff` | from a clean checkout, for each design: the flow to the GDS with fill, the hand-off folder, the whole sign-off run and every project check; it passes only on SIGNOFF PASS. `make -j2 signoff THREADS=7` builds both side by side in about 62 minutes; `make signoff-density_engine` and `make signoff-density_engine_1k` take one |
| `make classes` | the worst path of each path class, and of each bank's read, at placement and after routing |
| `make check-clocks` | the clock check alone: insertion, skew and every SRAM's lead at three corners |
| `make macro-power`, `make tap-currents` | the SRAMs' counted access energy against a sign-off run's power, and the current of each supply tap |
| `make power-windows` | power by group and unit on the base's workload run and on the sign-off's window of the peak run (`PEAK_NS="FROM TO"` for another span), each from its own sign-off power run; `make power-window-other OTHER_NS="FROM TO"` takes another span of the peak run, and `POWER_CHECKS=power,ir` adds the static drop |
| `make load-ratios`, `make cell-count` | the share of cycles in which each register group loads, and the placed cells by type with their area and the buffers on tie nets |
| `make check-ties`, `make release-targets` | the final netlist's tie nets, and release 2.1's power and cell targets against release 2.0's figures (base only) |
| `make handoff`, `make check-views` | every hand-off view in `build/DESIGN/handoff`, and the views held to the layout, and for the base to release 1.1's abstract (`runs/views.rst`) |
| `make equivalence-release` | the base's synthesized netlist proved against the RTL of release 2.2 (`RELEASE_COMMIT`, f5de32d by default), taken from the project's history; `make equivalence-release-case` holds it to fail on release 1.0's RTL |
| `make bench-regression` | the testbench, model and design description of release 2.2 (`BENCH_COMMIT`, f5de32d by default) in a scratch copy with this RTL, through the sign-off's design and bench checks (base only) |
| `make eco ECO_PATCHES=... ECO_CONFIG=...` | a metal-only ECO on the finished database with the layout's spare gates, as release 1.1 was built (`runs/release_1_1.rst`) |
| `make test-cases`, `make check-views-cases` | the project's checks on their bad inputs under `tests/cases/` |
| `make model` | the two protocol models (needs the Debian package rumur) |

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the synthesis, layout, simulation and equivalence tools named in the tool notes under [tools/](tools/), which also say which tool runs each step.

The hand-off to chip integration is described in `doc/integration.rst`, with a section of its own for the derivative: what changes for the chip from release 1.1, the views and where make puts them, pins, clocks and latency, port budgets, resets, scan, BIST, supply taps and the chip grid's share of the drop, the chip's own tasks and every figure that the chip needs, each naming its run.

## Open items

| Item | Figure | Reason |
|---|---|---|
| drc rule/TM2.c, both designs | TopMetal2 density 0.00% against 25% | `tool:` the sign-off command's density deck judges every layer of the kit, and the specification gives TopMetal2 to the chip grid; `checks/topmetal2.py` stands in. Seen again at sign-off 1.6d on both GDS files of release 3.0 |
| SRAM access energy in the sign-off's power | 131.98 mW (base) and 159.15 mW (derivative) of SRAM power on the peak span | the analysis weighs each condition of an SRAM's access energy by independent pin duties, and the wrappers' enables are correlated on gated clocks; each configuration adds the rest per macro type (`macro_mw`), and `make macro-power` fails if the sum leaves the counted accesses by more than 2%. The values hold for that run and window and must be derived again when either changes |
| Mutant survivors, base | 26 of 30 (the bar) and 18 of 20 | the depth parameter changed the RTL's text, so the draw changed. 19, 103 and 108 take away resets that act only in a reset's first cycle; 20 (a bank write enable stuck on) and 11 (bank 9's forward gate held open by its test enable) change power only; 7 holds the mask SRAM's BIST enable on, which adds mask accesses that no port shows. 7 and 11 are reasoned, not proved |
| Mutant survivors, derivative | 29 of 30 and 18 of 20 | 0 (the readout's `issue_valid` without reset, which empties within five edges of a reset), 92 (`slot_decay` inverted, undone at every write beat by the held copy) and 103 (`slot_write` set on readout beats, which never update) change no port and no SRAM access: the outputs and SRAM accesses of all 12 runs were compared cycle by cycle with and without each (`doc/verification.rst`). Mutant 18 (bank 1's BIST_INJECT decode) survived the first draw and is now caught by the bist run's new phase |
| Testbench weaknesses | `meeting`, `clear_period`, `clear_race` pass | a DECAY_PERIOD write shows no port its cycle, so a restart a few cycles late but before the acknowledge still passes for a write, and for a clear a restart 2 cycles late passes; `reg_rst_n` never cut a transfer before it reached the core; FRAMING_ERRORS after a clear is bounded over the clear's window; the upper half of each derivative bank is reached by BIST resets only through complete runs; listed in `doc/verification.rst` |
| Derivative bench time | 36.5 s of simulation against 40 s | in the release run beside the base's sign-off; about 28 s on a quieter machine. The bench is near its limit, and the next run that it gains must find its time in the bench's own cost |
| Derivative's worst setup path | +0.103 ns | the core reset from its synchronizer into bank 5's clock gate enable, through a tree that repair built as a long string of single-load buffers; it meets timing, and the chain was not cleaned |
| Derivative's supply taps | 6.1 to 43.9 mA a tap | taps 1 and 4 stand in spines and tap 5 over the open east column, so three taps carry most of the current; drop 1.00% is within 1.6%, and TopMetal1 allows 90 mA on a 6 um strap. Electromigration was not analysed |
| Estimates | power and static IR | activity from a simulation without cell delays, power at the typical corner only, ideal supplies at the taps, no dynamic drop. The peak run's filled bitmap is a transient, and its decay sweep is an upper bound for that case |
| Release 1.1's power and drop | recorded 38.86 mW and 0.35% / 0.39% | left out about two thirds of the SRAM energy; corrected by scaling only (`runs/power_macros.rst`) |
| Forecasts of the lead trim | up to 14 ps off for a new place or feed | absorbed by the measured rounds; every SRAM ended inside its band in both designs |
| Not run | | dynamic IR and electromigration, the stricter antenna deck, the SRAMs' insides, the bench in the four-state simulator, the ECO flow on the derivative |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/log2_table.v` is generated by `scripts/gen_log2_table.py` |
| `tb/`, `model/` | the top-level testbench, the bit-exact reference model, and the protocol models |
| `designs/` | the derivative's design description and each design's make include (the base's description is `design.json`) |
| `constraints/` | SDC for the modes `func` and `shift`, with the core period read from each design description |
| `flow/`, `tools/`, `scripts/` | the layout flow, one script per stage, release 1.1's abstract that the floorplan and views keep (`flow/abstract_1_1.txt`, generated by `checks/lef_frozen.py`), and the tool layer |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | a sign-off configuration for each design, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the floorplan, verification, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
