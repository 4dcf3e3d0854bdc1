# Spectrum density and mask-trigger engine

The density engine is the block of a real-time spectrum analyzer chip that sits between the FFT and the display and acquisition logic. It takes overlapped 256-bin complex spectra, converts each bin to a level in dB, draws the trace of every spectrum into a persistence bitmap of 16-bit hit counts held in 13 SRAM banks, and raises a trigger when a bin breaks a per-bin frequency mask. A 64-bit stream reads the bitmap out, and a request/acknowledge register port loads the mask and the settings. It is built in IHP SG13G2 as one flat level in two designs from the same RTL:

- `density_engine`, the base: 13 banks of 512 x 64 bits, a bitmap of 256 by 104 rows, `clk` at 135 MHz, 29,890 synthesized cells and 14 SRAM macros. Its hand-off is release 3.1 (2d5c3ad), which moved from release 2.2 when its supply grid was widened for electromigration.
- `density_engine_1k`, the derivative added in release 3.0: 13 banks of 1,024 x 64 bits, 256 by 208 rows for a display with twice the vertical resolution, `clk` at 120 MHz, 30,234 synthesized cells and 14 SRAM macros, in an outline of its own. Its hand-off is release 3.1 too.

![Final layout of the base in release 3.1, drawn by flow/picture.tcl from the routed design](doc/images/layout.png)

![Final layout of the derivative density_engine_1k in release 3.1, drawn the same way](doc/images/layout_1k.png)

## Release 3.1

Release 3.1 analyses the electromigration of both supply grids and cleans the derivative's core reset tree. Function, RTL, testbench, memories, clocks, outline, pins and taps are release 3.0's. The figures come from `make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record` in a clean checkout of 65cc922 with an empty `HOME`, which built and signed off both designs side by side in 57 minutes, and whose recorded `runs/signoff.csv` 2d5c3ad adds. The release verdicts come from `signoff run signoff/NAME.toml --release` on that result at 2d5c3ad (`runs/release_3_1.rst`).

- Electromigration: `make check-em`, a step of `make check-targets` and so of `make signoff`, holds every supply segment and via of the block's grid to the kit's average DC limit derated from 105 C to 125 C (Black's equation, n = 2, 0.9 eV: a factor of 0.500), on the sign-off run's own currents at 1.25 times its power and the widths and cuts of the final DEF, and checks that the taps' currents add up to the run's power. On release 3.0's layouts it failed both designs, at 1.088 (base) and 1.397 (derivative), on the SRAM Metal5 strap beside a tap that stands over a bank. The SRAM straps are now 6 um wide within 60 um of the tap line and 3 um elsewhere; straps of 6 um over whole banks met the limit but broke detailed routing over the banks. The release layouts read 0.579 (base) and 0.800 (derivative), with static drops of 0.723% / 0.740% and 0.958% / 0.931%.
- Derivative reset tree: the string of about forty single-load buffers came from repair on a leaf cluster of the reset tree that spanned two bank channels. The derivative now bounds the clusters' reach (200 um at the leaves, twice that a level up), and every path from the core reset synchronizer, clock gate enables and recovery included, keeps at least +1.635 ns at the slow corner on the sign-off's parasitics (release 3.0: +0.103 ns). Its worst `func` path is now bank 9's read at +0.240 ns, with every SRAM lead 0.190 to 0.208 ns.
- Base: its layout is new from the grid on, so its hand-off moves from release 2.2 to 3.1 with the pins, taps and release 1.1's abstract kept (`lef_frozen` passes). Its synthesized netlist is still proved equal to release 2.2's RTL, and release 2.2's bench passes on it.
- Mutants 7 and 11 of the base were compared cycle by cycle with `make mutant-trace`: 7 adds mask SRAM reads in the bist run and changes no output, 11 changes neither.
- Verdicts: both designs **SIGNOFF OPEN, 28 checks passed**, drc open on rule TM2.c alone (see TopMetal2), so neither is signed off; every project check passes. The release runs on that build at 2d5c3ad each end **SIGNOFF FAIL** on the same single item (drc, TM2.c), with 29 passed, goals (the derivative's outline among them) and record 24 of 24 each, since nothing may stay open under the release bars; they took 23 and 31 minutes side by side.
- CI: `.ci/run` on a clean clone of dcda74b with an empty `HOME`, beside the release runs: `ci: 12 passed, 0 failed` in 16 min 10 s (base 965 s, derivative 422 s side by side). The base's bad-input step now also runs the EM check's two bad inputs and the mutant comparison's case.
- Open: TM2.c (`tool:`) in both, and the items under Open items.

## Release 3.0

Release 3.0 added the derivative and kept the base's hand-off at release 2.2; its main-line base build reproduced release 2.2's layout apart from 13 macro names. Both designs ended SIGNOFF OPEN on TM2.c alone with 28 passed, and their release runs failed on that item alone (`runs/release_3_0.rst`).

## Releases

| Release | Commit | `clk` | Function | Build and sign-off | Verdict |
|---|---|---|---|---|---|
| 3.1 | 2d5c3ad | 135 MHz base, 120 MHz derivative | revision 2; supply EM checked, SRAM straps widened at the tap line, derivative's reset tree | `make signoff` in a clean checkout of this commit builds both; both hand-offs are 3.1's | SIGNOFF OPEN (TM2.c) in both |
| 3.0 | 19c0257 | 135 MHz base, 120 MHz derivative | revision 2; adds `density_engine_1k`, base as 2.2 | `make signoff` in a clean checkout of this commit builds both; the base's hand-off is 2.2's | SIGNOFF OPEN (TM2.c) in both |
| 2.2 | f5de32d | 135 MHz | revision 2, as 2.1; bench gaps closed, peak workload | `git checkout f5de32d && make signoff`; the base's hand-off | SIGNOFF OPEN (TM2.c) |
| 2.1 | c3c4fe4 | 135 MHz | revision 2, clock and data gating | `git checkout c3c4fe4 && make signoff` | SIGNOFF OPEN (TM2.c) |
| 2.0 | c1c69ac | 135 MHz | revision 2 | `git checkout c1c69ac && make signoff` | SIGNOFF OPEN (TM2.c) |
| 1.1 | 639ea87 | 120 MHz | revision 2, metal-only ECO of 1.0 | `git checkout 639ea87 && make signoff-1.1` (`make signoff` there builds 1.0, then 1.1) | SIGNOFF OPEN (TM2.c) |
| 1.0 | 22f204a | 120 MHz | revision 1 | `git checkout 22f204a && make signoff` | SIGNOFF OPEN (TM2.c) |

Releases 1.0 to 3.0 are rebuilt from their own commits, which hold their whole flow. The base's hand-off to the chip moved in release 3.1 from release 2.2's database to release 3.1's, whose grid is release 2.2's but for the wider SRAM straps at the tap line and whose pins, taps and abstract are release 1.1's; the chip must check its grid again against the new tap currents and drop (`doc/integration.rst`). Release 2.0's figures are in `runs/release_2_0.rst` and release 2.1's in `runs/release_2_1.rst`. A clean clone of 639ea87 still passes its `make ci` on this machine (`ci: 7 passed, 0 failed`, `runs/release_2_0.rst`). Releases 1.0 and 1.1 recorded a power of 38.86 mW and drop of 0.35% / 0.39% left out about two thirds of the SRAMs' access energy; corrected by scaling from the 135 MHz layout, they are about 83 mW on the workload and 139 mW at peak, with about 0.66% / 0.73% of drop at peak (`runs/power_macros.rst`, `doc/integration.rst`).

## TopMetal2

TopMetal2 belongs to the chip grid, and the block's routing ends at TopMetal1, so the block holds no shape on TopMetal2, fill included. The TopMetal2 density over the block's area is met at the chip level by the grid and the chip's own fill. The sign-off command's density deck judges every layer of the kit, so its DRC reports rule TM2.c (0.00% against 25%) in both designs while every other density rule of the same run passes. In its place, `checks/topmetal2.py` reads the final GDS and fails on any shape on TopMetal2 (layer 134, every datatype) in any cell. It is a step of `make check-targets`, and so of `make signoff`, and finds 0 shapes in either design. `make test-cases` runs it on the bad GDS of `tests/cases/topmetal2_shape.py` and passes only if the check fails there.

## Targets and results

Measured by the release 3.1 run named above: the sign-off command's figures (recorded in `runs/signoff.csv`) and the project's own checks of the same run (`runs/release_3_1.rst`). Timing is with extracted parasitics and 5% OCV, at the slow corner for setup and the fast one for hold.

| Target | Specification | Base `density_engine` | Derivative `density_engine_1k` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN on TM2.c alone (`tool:`), 28 passed | OPEN on TM2.c alone (`tool:`), 28 passed, outline goal met |
| Core clock, setup | 7.407 ns base, 8.333 ns derivative, 250 ps uncertainty | +0.204 ns in `func` (BIST inject select into bank 7's fail flag; bank reads +0.221 to +0.258 ns), +6.491 ns in `shift` | +0.240 ns in `func` (bank 9's read; bank reads +0.239 to +0.269 ns, each bank's in `runs/data/release_3_1/signoff_classes_1k.rpt`), +7.420 ns in `shift` |
| Core reset paths | release 3.1: every path from the core reset synchronizer at least +1.0 ns (derivative) | +1.591 ns, recovery +2.748 ns | +1.635 ns, gate enables and recovery (+3.042 ns) included, on the sign-off's parasitics (`make classes-signoff`) |
| Hold | every corner, 50 ps uncertainty | +0.068 ns | +0.111 ns |
| Port budgets | FFT 3.3 ns, readout 3.8 ns, trigger 4.2 ns, register port 8 ns, test ports a quarter period | met in both modes at every corner | met in both modes at every corner |
| Crossings and reset pins | bounded by one `clk` period | met; 13 exceptions over 322 endpoints | met at 8.333 ns; 13 exceptions over 322 endpoints |
| Clock insertion and skew | at most 3.0 ns and 0.6 ns over every sink | 1.791 and 0.395 ns over 4,347 sinks | 1.983 and 0.370 ns over 4,387 sinks, 14 SRAM clock pins included |
| SRAM clock lead | 0.17 to 0.23 ns by the clock check | 0.191 to 0.209 ns | 0.190 to 0.208 ns |
| Trigger latency | at most 12 cycles | 11 cycles | 11 cycles |
| Throughput | 512 cycles a spectrum on segments within 13 rows | 512.0 | 512.0 |
| Size | about 31,000 cells | 29,890 synthesized; 35,539 placed, 588,243 um2 | 30,234 synthesized (27,990 without buffers and ties); 36,541 placed, 599,229 um2 |
| Outline | base: release 1.1's; derivative: 53% at 1.6:1 from its first synthesis, die at most 7,692,000 um2 | die 2,776.32 x 1,742.58 um, abstract equal to release 1.1's | core 3,461.76 x 2,150.82 um at 52.98% and 1.61:1; die 3,502.08 x 2,196.18 um (7,691,198 um2) |
| Pin edges and layers | FFT west, readout and trigger east, register port south, Metal1 to TopMetal1 | floorplan check passes | floorplan check passes, pins from the derivative's pin plan |
| Power | peak workload, SRAM access energy included | 156.11 mW on the peak run's busiest 1,024 cycles of drawing (131.98 mW in the SRAMs) | 180.86 mW on the same span of its peak run (159.15 mW in the SRAMs) |
| Static IR drop | 1.6% at peak | 0.723% (`VDD`), 0.740% (`VSS`, 8.88 mV) | 0.958% (`VDD`, 11.50 mV), 0.931% (`VSS`) |
| Supply electromigration | every supply segment and via within the kit's average DC limit at 125 C, at 1.25 times peak | worst 0.579, an SRAM Metal5 strap beside tap 2; SRAM pin metal (listed, not held) 0.466 | worst 0.800, an SRAM Metal5 strap beside tap 0; SRAM pin metal (listed, not held) 1.149 |
| Antennas, DRC, LVS | clean | 0 antenna nets; LVS clean; DRC clean but TM2.c | 0 antenna nets; LVS clean; DRC clean but TM2.c |
| Fill | metal and active density rules | every layer but TopMetal2: Activ 37.01%, Metal5 51.31% | every layer but TopMetal2: Activ 38.27%, GatPoly 18.05%, Metal1 to Metal5 43.56 to 55.36%, TopMetal1 42.40% |
| Decap | at least 5% of standard-cell area | 6.01% | 5.99% |
| Spare cells | about 1%, every flop within 150 um | farthest flop 131.2 um | farthest flop 126.9 um |
| Tie-offs | no buffer on a constant outside the spares, at most 8 loads | 0 buffers | 0 buffers |
| Full scan | every flop in a chain, shifted on the final netlist | 4,419 flops in 8 chains | 4,459 flops in 8 chains |
| BIST, clock gating, four-state | on the final netlist | every run passes on both netlists (gatesim 24 of 24); X after reset passes | the same |
| Equivalence | netlists against the RTL | passes; synthesized netlist also equal to release 2.2's RTL | passes |
| Testbench | every run passes; coverage and mutants | 12 entries pass in 19.9 s of simulation; lines 100%, branches 99.34%; mutants 26 of 30 and 18 of 20 | 12 entries pass in 27.7 s of simulation against 40 s; lines 100%, branches 99.34%; mutants 29 of 30 and 18 of 20 |

## Using the repository

The test command, which CI runs, is

    make ci

It runs both designs side by side, four threads each (16 min 10 s on a clean clone with an empty `HOME` beside the release runs, `runs/release_3_1.rst`), and for each the sign-off command's function checks (lock, design, testbench, coverage and mutants), the flow through global placement and scan stitching with its checks, the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed design and the floorplan and scan check. For the base it also proves the synthesized netlist against release 2.2's RTL and runs the project's own checks on their bad inputs, each of which must fail (the clock-lead case builds the layout through routing for it). Coverage and mutants therefore run on what each design elaborates, the derivative's own code (`sram_1024x64` and the depth-16 branches) included. `make ci DESIGN=density_engine_1k` runs one design. CI needs the project's history for release 2.2's RTL, and `.ci/run` fetches it when the checkout is shallow.

Every target builds into `build/DESIGN` from the inputs of `designs/DESIGN.mk`, with `DESIGN=density_engine` (the default) or `DESIGN=density_engine_1k` on the command line. A target that covers every design, such as `ci` or `signoff`, takes only the one that `DESIGN` names when it is given.

| Target | Does |
|---|---|
| `make place` | synthesis to detailed placement |
| `make backend` | clock tree, routing, SRAM clock trim, decap, spares, fill, GDS and hand-off views |
| `make signoff` | from a clean checkout, for each design: the flow to the GDS with fill, the hand-off folder, the whole sign-off run and every project check; it passes only on SIGNOFF PASS. `make -j2 signoff THREADS=7` builds both side by side in about 60 minutes; `make signoff-density_engine` and `make signoff-density_engine_1k` take one |
| `make classes` | the worst path of each path class, and of each bank's read, at placement and after routing |
| `make classes-signoff` | the same classes on the slow parasitics of the sign-off run, which read as its timing does; `make reset-tree` counts the core reset tree and the repair buffers on it |
| `make check-clocks` | the clock check alone: insertion, skew and every SRAM's lead at three corners |
| `make check-em` | the supply grid's electromigration on the sign-off run's currents (also a step of `make check-targets`) |
| `make mutant-trace` | the base's sign-off mutants under `tests/mutants/` compared with the design in every output and SRAM access of all twelve bench entries; `make mutant-trace-case` holds the comparison to see a caught mutant |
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
| drc rule/TM2.c, both designs | TopMetal2 density 0.00% against 25% | `tool:` the sign-off command's density deck judges every layer of the kit, and the specification gives TopMetal2 to the chip grid; `checks/topmetal2.py` stands in. Seen again at sign-off 1.6d on both GDS files of release 3.1 |
| SRAM access energy in the sign-off's power | 131.98 mW (base) and 159.15 mW (derivative) of SRAM power on the peak span | the analysis weighs each condition of an SRAM's access energy by independent pin duties, and the wrappers' enables are correlated on gated clocks; each configuration adds the rest per macro type (`macro_mw`), and `make macro-power` fails if the sum leaves the counted accesses by more than 2%. The values hold for that run and window and must be derived again when either changes |
| Mutant survivors, base | 26 of 30 (the bar) and 18 of 20 | the depth parameter changed the RTL's text, so the draw changed. 19, 103 and 108 take away resets that act only in a reset's first cycle; 20 (a bank write enable stuck on) changes power only. 7 (the mask SRAM's BIST enable stuck on) and 11 (bank 9's forward gate held open by its test enable) were compared cycle by cycle in all 12 runs (`make mutant-trace`): 7 adds mask SRAM reads in the bist run and changes no output, 11 changes no output and no SRAM access. The comparison runs two-state from zero, while the sign-off's mutant runs start from all ones |
| Mutant survivors, derivative | 29 of 30 and 18 of 20 | 0 (the readout's `issue_valid` without reset, which empties within five edges of a reset), 92 (`slot_decay` inverted, undone at every write beat by the held copy) and 103 (`slot_write` set on readout beats, which never update) change no port and no SRAM access: the outputs and SRAM accesses of all 12 runs were compared cycle by cycle with and without each (`doc/verification.rst`). Mutant 18 (bank 1's BIST_INJECT decode) survived the first draw and is now caught by the bist run's new phase |
| Testbench weaknesses | `meeting`, `clear_period`, `clear_race` pass | a DECAY_PERIOD write shows no port its cycle, so a restart a few cycles late but before the acknowledge still passes for a write, and for a clear a restart 2 cycles late passes; `reg_rst_n` never cut a transfer before it reached the core; FRAMING_ERRORS after a clear is bounded over the clear's window; the upper half of each derivative bank is reached by BIST resets only through complete runs; listed in `doc/verification.rst` |
| Derivative bench time | 27.7 s of simulation against 40 s in release 3.1's run (36.5 s in release 3.0's, under heavier load) | the bench is near its limit under load, and the next run that it gains must find its time in the bench's own cost |
| SRAM pin metal under the solver's model | derivative 1.149 of its average DC limit at 125 C (4 segments over 1.0), base 0.466 | the EM check lists the SRAMs' own Metal4 pin segments and does not hold them: the solver joins a macro's pins at one node at mid-height with no resistance, so it runs current along the pins and through the macro by a path that the macro does not have. The SRAM's maker signs its own metal; the Via4 arrays onto the pins are held (0.249 and 0.182) |
| Derivative's taps | 5.8 to 44.1 mA a tap at peak | taps 1 and 4 stand in spines and tap 5 over the open east column, where their straps reach few cells and no bank, so taps 0, 2 and 3 carry most of the current (55 mA each at 1.25 times peak, worst EM ratio on the block's side 0.773). The chip's TopVia2 at those taps must carry it (`doc/integration.rst`) |
| Base's hand-off | release 3.1 in place of release 2.2 | the wider SRAM straps at the tap line make a new layout; pins, taps and abstract are release 1.1's, but tap currents, drop and timing views moved a little, and the chip must check its grid's share again (1.10% / 1.07% left to it at 1.25 times peak, against 1.12% / 1.04%) |
| Estimates | power and static IR | activity from a simulation without cell delays, power at the typical corner only, ideal supplies at the taps, no dynamic drop. The peak run's filled bitmap is a transient, and its decay sweep is an upper bound for that case |
| Release 1.1's power and drop | recorded 38.86 mW and 0.35% / 0.39% | left out about two thirds of the SRAM energy; corrected by scaling only (`runs/power_macros.rst`) |
| Forecasts of the lead trim | up to 14 ps off for a new place or feed | absorbed by the measured rounds; every SRAM ended inside its band in both designs |
| Not run | | dynamic IR, electromigration of signal and clock wires and peak or RMS limits, the chip's TopVia2 and TopMetal2 at the taps, the stricter antenna deck, the SRAMs' insides, the bench in the four-state simulator, the ECO flow on the derivative, a second clean rebuild at the record commit |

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
