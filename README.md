# Spectrum density and mask-trigger engine

The density engine is the block of a real-time spectrum analyzer chip that sits between the FFT and the display and acquisition logic. It takes overlapped 256-bin complex spectra, converts each bin to a level in dB, draws the trace of every spectrum into a persistence bitmap of 16-bit hit counts held in 13 SRAM banks, and raises a trigger when a bin breaks a per-bin frequency mask. A 64-bit stream reads the bitmap out, and a request/acknowledge register port loads the mask and the settings. It is built in IHP SG13G2 as one flat level in two designs from the same RTL:

- `density_engine`, the base: 13 banks of 512 x 64 bits, a bitmap of 256 by 104 rows, `clk` at 135 MHz, 29,890 synthesized cells and 14 SRAM macros, function revision 2. Its hand-off is the release 3.2 main line (a5d368f), which moved from release 3.1 when every spare group gained a register.
- `density_engine_1k`, the derivative added in release 3.0: 13 banks of 1,024 x 64 bits, 256 by 208 rows for a display with twice the vertical resolution, `clk` at 120 MHz, 30,234 synthesized cells and 14 SRAM macros, in an outline of its own. Its hand-off is release 3.2's metal-only ECO `eco1` (a5d368f), which builds revision 3 of the function (the single-shot trigger, ID 0x44454D03) on the derivative's release 3.2 main line.

![Final layout of the base in release 3.2, drawn by flow/picture.tcl from the routed design](doc/images/layout.png)

![Final layout of the derivative density_engine_1k, release 3.2's ECO eco1, drawn the same way](doc/images/layout_1k.png)

![The derivative's ECO: the 15 spare cells used (red) and the 6 cells whose pins moved (yellow), drawn by scripts/eco_picture.py on the ECO's GDS](doc/images/eco_spares_1k_detail.png)

## Release 3.2

Release 3.2 adds a spare register to every spare group of both designs and builds revision 3 of the derivative as its first metal-only ECO. RTL, testbench, memories, clocks, outline, pins and taps of both main lines are release 3.1's. The figures come from `make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record` in a clean checkout of 5237ad3 with an empty `HOME`, which built and signed off both main lines side by side and then the derivative's ECO on the derivative's finished layout, in 108 minutes, and whose recorded `runs/signoff.csv` a5d368f adds. The release verdicts come from `signoff run signoff/NAME.toml --release` on each configuration's result (`runs/release_3_2.rst`).

- Spare groups: each is a NAND2, an inverter and a free scan register (`sg13g2_sdfrbp_1`) on one tie-low cell, the register in the NOR2's place so that the group keeps 8 tied inputs. The register's inputs, clock included, are tied low and its reset is held active, so it has no clock for timing and stands in no chain until an ECO connects it. Base 93 groups at 1.04% of the logic cells, derivative 88 at 0.96%; every flop within 128.9 um of a group; 8 loads a tie. The base's hand-off keeps release 1.1's pins, pin order, taps and abstract (`lef_frozen` passes). The spare, floorplan and scan checks and the scan shift bench list free spare registers apart, each with a bad case in `make test-cases`.
- Route stage: a 0.3 um ring of Metal1 blockage around every SRAM. The first release run (8442d5a) failed the base's DRC on one M1.e fault, a wire 0.18 um from bank 8's wide Metal1 edge, which `scripts/macro_metal1_spacing.py` finds on that route and on no other layout.
- Revision 3 of the derivative: CONTROL bit 1 `single_shot` makes the compare stage's raise of a trigger clear `trigger_enable` at the same edge, so each arm gives exactly one trigger (interface specification, Single-shot trigger, in the patched copy). It lives in patches under `eco/` that make applies to copies of the RTL, model, bench, specification and design description, and the bench gained a `single_shot` run written from the specification, with 29.1 s of simulation for the derivative's twelve entries in the release run against 40 s. The change is a committed table of connections (`eco/plan.tsv`): 9 spare NAND2, 5 inverters and one spare register, clocked from a leaf of the register file's gated clock, on the core reset tree and in scan chain 1; 6 cells change a pin, 36 nets are routed again, and no cell is added, removed, resized or moved.
- Verdicts: both main lines **SIGNOFF OPEN, 28 checks passed**, drc open on rule TM2.c alone (see TopMetal2); the ECO **SIGNOFF OPEN, 29 checks passed**, frozen (0 changes outside the 21 listed cells) and goals (no cell added, removed, resized or moved, 36 nets rerouted) among them, drc open on TM2.c alone; every project check passes in all three. The release runs on that build, with the figures that a5d368f records, each end **SIGNOFF FAIL** on the same single item (drc, TM2.c), since nothing may stay open under the release bars: base 29 passed with goals 5 of 5 and record 24 of 24 (21 min), derivative 29 passed with goals 3 of 3 and record 24 of 24 (25 min), ECO 30 passed with frozen, goals 8 of 8 and record 24 of 24 (30 min).
- CI: `.ci/run` on a clean clone of 5d7ca23, the last commit that changes more than documents and run data, with an empty `HOME`, beside the ECO's sign-off: `ci: 13 passed, 0 failed` in 14 min 50 s (base 884 s, derivative 733 s side by side, the derivative's with the ECO's lock, design, bench, coverage and mutants on its patched copy in 308 s). On a clean clone of 90c606a, the release record's commit, with an empty `HOME` on a quiet machine: `ci: 13 passed, 0 failed` in 16 min 6 s (base 960 s, derivative 718 s). CI stays within 20 minutes with the ECO's coverage and mutants in it.
- Open: TM2.c (`tool:`) in all three, and the items under Open items.

## Release 3.1

Release 3.1 analysed the electromigration of both supply grids (the EM check, and 6 um SRAM straps within 60 um of the tap line) and bounded the derivative's reset tree clusters; both designs ended SIGNOFF OPEN on TM2.c alone with 28 passed, and their release runs failed on that item alone (`runs/release_3_1.rst`).

## Release 3.0

Release 3.0 added the derivative and kept the base's hand-off at release 2.2; its main-line base build reproduced release 2.2's layout apart from 13 macro names. Both designs ended SIGNOFF OPEN on TM2.c alone with 28 passed, and their release runs failed on that item alone (`runs/release_3_0.rst`).

## Releases

| Release | Commit | `clk` | Function | Build and sign-off | Verdict |
|---|---|---|---|---|---|
| 3.2 | a5d368f | 135 MHz base, 120 MHz derivative | base revision 2; derivative revision 3 (single-shot trigger) by metal-only ECO `eco1`; spare registers in both | `make signoff` in a clean checkout of this commit builds both main lines and the ECO; hand-offs: base main line, derivative ECO | SIGNOFF OPEN (TM2.c) in all three |
| 3.1 | 2d5c3ad | 135 MHz base, 120 MHz derivative | revision 2; supply EM checked, SRAM straps widened at the tap line, derivative's reset tree | `make signoff` in a clean checkout of this commit builds both; both hand-offs are 3.1's | SIGNOFF OPEN (TM2.c) in both |
| 3.0 | 19c0257 | 135 MHz base, 120 MHz derivative | revision 2; adds `density_engine_1k`, base as 2.2 | `make signoff` in a clean checkout of this commit builds both; the base's hand-off is 2.2's | SIGNOFF OPEN (TM2.c) in both |
| 2.2 | f5de32d | 135 MHz | revision 2, as 2.1; bench gaps closed, peak workload | `git checkout f5de32d && make signoff`; the base's hand-off | SIGNOFF OPEN (TM2.c) |
| 2.1 | c3c4fe4 | 135 MHz | revision 2, clock and data gating | `git checkout c3c4fe4 && make signoff` | SIGNOFF OPEN (TM2.c) |
| 2.0 | c1c69ac | 135 MHz | revision 2 | `git checkout c1c69ac && make signoff` | SIGNOFF OPEN (TM2.c) |
| 1.1 | 639ea87 | 120 MHz | revision 2, metal-only ECO of 1.0 | `git checkout 639ea87 && make signoff-1.1` (`make signoff` there builds 1.0, then 1.1) | SIGNOFF OPEN (TM2.c) |
| 1.0 | 22f204a | 120 MHz | revision 1 | `git checkout 22f204a && make signoff` | SIGNOFF OPEN (TM2.c) |

Releases 1.0 to 3.1 are rebuilt from their own commits, which hold their whole flow. The base's hand-off to the chip moved in release 3.1 from release 2.2's database to release 3.1's, for the wider SRAM straps at the tap line, and in release 3.2 to release 3.2's main line, whose spare groups hold registers; its pins, pin order, taps and abstract are release 1.1's throughout, and the chip must check its grid again against each new release's tap currents and drop (`doc/integration.rst`). The derivative's hand-off is release 3.2's ECO, revision 3 of the function. Release 2.0's figures are in `runs/release_2_0.rst` and release 2.1's in `runs/release_2_1.rst`. A clean clone of 639ea87 still passes its `make ci` on this machine (`ci: 7 passed, 0 failed`, `runs/release_2_0.rst`). Releases 1.0 and 1.1 recorded a power of 38.86 mW and drop of 0.35% / 0.39% left out about two thirds of the SRAMs' access energy; corrected by scaling from the 135 MHz layout, they are about 83 mW on the workload and 139 mW at peak, with about 0.66% / 0.73% of drop at peak (`runs/power_macros.rst`, `doc/integration.rst`).

## TopMetal2

TopMetal2 belongs to the chip grid, and the block's routing ends at TopMetal1, so the block holds no shape on TopMetal2, fill included. The TopMetal2 density over the block's area is met at the chip level by the grid and the chip's own fill. The sign-off command's density deck judges every layer of the kit, so its DRC reports rule TM2.c (0.00% against 25%) in both designs and the ECO while every other density rule of the same run passes. In its place, `checks/topmetal2.py` reads the final GDS and fails on any shape on TopMetal2 (layer 134, every datatype) in any cell. It is a step of `make check-targets`, and so of `make signoff`, and finds 0 shapes in any of the three. `make test-cases` runs it on the bad GDS of `tests/cases/topmetal2_shape.py` and passes only if the check fails there.

## Targets and results

Measured by the release 3.2 run named above: the sign-off command's figures (recorded in `runs/signoff.csv`) and the project's own checks of the same run (`runs/release_3_2.rst`). Timing is with extracted parasitics and 5% OCV, at the slow corner for setup and the fast one for hold.

| Target | Specification | Base `density_engine` | Derivative main line | Derivative ECO `eco1` (revision 3, the hand-off) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN on TM2.c alone (`tool:`), 28 passed | OPEN on TM2.c alone (`tool:`), 28 passed, outline goal met | OPEN on TM2.c alone (`tool:`), 29 passed; frozen: pins, pin order, outline, placement, clock tree, base layers and netlist unchanged but for the 21 listed cells; goals: 0 cells added, removed, resized or moved, 36 nets rerouted of 36 planned |
| Core clock, setup | 7.407 ns base, 8.333 ns derivative, 250 ps uncertainty | +0.222 ns in `func` (bank 8's read; bank reads +0.221 to +0.260 ns), +6.491 ns in `shift` | +0.242 ns in `func` (bank 9's read; bank reads +0.242 to +0.269 ns), +7.421 ns in `shift` | +0.242 ns in `func` (bank 9's read, as the main line), +7.421 ns in `shift`; paths through the spares at least +2.611 ns by the flow's timer (`runs/data/release_3_2/eco_paths.rpt`) |
| Core reset paths | every path from the core reset synchronizer at least +1.0 ns (derivative) | +1.568 ns, recovery +2.721 ns | +1.914 ns, gate enables and recovery (+3.235 ns) included, on the sign-off's parasitics (`make classes-signoff`) | +1.910 ns, recovery +3.232 ns (`make eco-target ECO_TARGET=classes-signoff`); `single_shot` is a new sink of the core reset tree |
| Hold | every corner, 50 ps uncertainty | +0.066 ns | +0.096 ns | +0.096 ns; paths through the spares at least +0.299 ns by the flow's timer |
| Port budgets | FFT 3.3 ns, readout 3.8 ns, trigger 4.2 ns, register port 8 ns, test ports a quarter period | met in both modes at every corner | met in both modes at every corner | the same |
| Crossings and reset pins | bounded by one `clk` period | met; 13 exceptions over 322 endpoints | met at 8.333 ns; 13 exceptions over 322 endpoints | the same |
| Clock insertion and skew | at most 3.0 ns and 0.6 ns over every sink | 1.800 and 0.404 ns over 4,347 sinks | 1.985 and 0.363 ns over 4,387 sinks, 14 SRAM clock pins included | 1.985 and 0.363 ns over 4,388 sinks, `single_shot` on a leaf of the register file's gated clock included |
| SRAM clock lead | 0.17 to 0.23 ns by the clock check | 0.195 to 0.210 ns | 0.190 to 0.210 ns | 0.190 to 0.210 ns (unchanged) |
| Trigger latency | at most 12 cycles | 11 cycles | 11 cycles | 11 cycles, and one trigger per arm with `single_shot` (every case of the `single_shot` run against the model) |
| Throughput | 512 cycles a spectrum on segments within 13 rows | 512.0 | 512.0 | 512.0 |
| Size | about 31,000 cells | 29,890 synthesized; 35,602 placed, 594,289 um2, 55.89% | 30,234 synthesized (27,990 without buffers and ties); 36,569 placed, 604,538 um2, 54.87% | the main line's cells, none added, removed, resized or moved |
| Outline | base: release 1.1's; derivative: 53% at 1.6:1 from its first synthesis, die at most 7,692,000 um2 | die 2,776.32 x 1,742.58 um, abstract equal to release 1.1's | core 3,461.76 x 2,150.82 um at 52.98% and 1.61:1; die 3,502.08 x 2,196.18 um (7,691,198 um2) | the same, with pins, pin order and base layers frozen (frozen check) |
| Pin edges and layers | FFT west, readout and trigger east, register port south, Metal1 to TopMetal1 | floorplan check passes | floorplan check passes, pins from the derivative's pin plan | the same |
| Power | peak workload, SRAM access energy included | 156.13 mW on the peak run's busiest 1,024 cycles of drawing (131.98 mW in the SRAMs) | 180.89 mW on the same span of its peak run (159.15 mW in the SRAMs) | 180.89 mW on the same span |
| Static IR drop | 1.6% at peak | 0.688% (`VDD`), 0.734% (`VSS`, 8.81 mV) | 0.958% (`VDD`, 11.50 mV), 0.931% (`VSS`) | 0.958% (`VDD`), 0.931% (`VSS`) |
| Supply electromigration | every supply segment and via within the kit's average DC limit at 125 C, at 1.25 times peak | worst 0.579, an SRAM Metal5 strap beside tap 2 | worst 0.800, an SRAM Metal5 strap beside tap 0 | worst 0.800, the same strap |
| Antennas, DRC, LVS | clean | 0 antenna nets; LVS clean; DRC clean but TM2.c | 0 antenna nets; LVS clean; DRC clean but TM2.c | 0 antenna nets after the ECO's route, no diode added; LVS clean; DRC clean but TM2.c; every shape below Metal1 and every placement equal to the main line's GDS (`checks/eco_fill.py`) |
| Fill | metal and active density rules | every layer but TopMetal2: Activ 37.00%, GatPoly 19.18%, Metal1 to Metal5 39.27 to 51.25%, TopMetal1 39.80% | every layer but TopMetal2: Activ 38.26%, GatPoly 18.04%, Metal1 to Metal5 43.58 to 55.31%, TopMetal1 42.37% | the main line's fill, redrawn only where the new wires pass (12 metal and via layers changed, front-end layers unchanged) |
| Decap | at least 5% of standard-cell area | 6.01% | 5.99% | 5.99% (unchanged) |
| Spare cells | about 1%, every flop within 150 um; a NAND2, an inverter and a free register a group on one tie | 93 groups, 1.04% of the logic cells, farthest flop 128.5 um | 88 groups, 0.96%, farthest flop 128.9 um | 15 spares of 9 groups used (listed in `eco/plan.tsv`), 79 groups untouched; 337 spare cells free, 0.92% of the logic cells |
| Tie-offs | no buffer on a constant outside the spares, at most 8 loads | 0 buffers | 0 buffers | 0 buffers |
| Full scan | every functional flop in one chain, shifted on the final netlist | 4,419 flops in 8 chains, 93 free spare registers apart | 4,459 flops in 8 chains, 88 free spare registers apart | 4,460 flops in 8 chains by the ECO's own order (chain 1 grew to 625), shifted in 657 edges |
| BIST, clock gating, four-state | on the final netlist | every run passes on both netlists (gatesim 24 of 24); X after reset passes | the same | every run passes on both netlists (gatesim 24 of 24); X after reset passes with revision 3 |
| Equivalence | netlists against the RTL | passes; synthesized netlist also equal to release 2.2's RTL | passes | against the patched RTL as synthesized: passes (4,473 registers' next states); against the patched RTL: passes, 52 of 17,374 points on random cycles |
| Testbench | every run passes; coverage and mutants | 12 entries pass in 15.0 s of simulation; lines 100%, branches 99.34%; mutants 26 of 30 and 18 of 20 | 12 entries pass in 27.8 s of simulation against 40 s; lines 100%, branches 99.34%; mutants 29 of 30 and 18 of 20 | 12 entries with the `single_shot` run pass in 29.1 s of simulation; lines 100% (745), branches 99.34%; mutants 29 of 30 and 18 of 20 |

## Using the repository

The test command, which CI runs, is

    make ci

It runs both designs side by side, four threads each (14 min 50 s on a clean clone with an empty `HOME`, `runs/release_3_2.rst`), and for each the sign-off command's function checks (lock, design, testbench, coverage and mutants), for the derivative the same checks of its ECO on the patched copy of the sources, the flow through global placement and scan stitching with its checks, the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed design and the floorplan and scan check. For the base it also proves the synthesized netlist against release 2.2's RTL and runs the project's own checks on their bad inputs, each of which must fail (the clock-lead case builds the layout through routing for it). Coverage and mutants therefore run on what each design elaborates, the derivative's own code (`sram_1024x64` and the depth-16 branches) included. `make ci DESIGN=density_engine_1k` runs one design. CI needs the project's history for release 2.2's RTL, and `.ci/run` fetches it when the checkout is shallow.

Every target builds into `build/DESIGN` from the inputs of `designs/DESIGN.mk`, with `DESIGN=density_engine` (the default) or `DESIGN=density_engine_1k` on the command line. A target that covers every design, such as `ci` or `signoff`, takes only the one that `DESIGN` names when it is given.

| Target | Does |
|---|---|
| `make place` | synthesis to detailed placement |
| `make backend` | clock tree, routing, SRAM clock trim, decap, spares, fill, GDS and hand-off views |
| `make signoff` | from a clean checkout, for each design: the flow to the GDS with fill, the hand-off folder, the whole sign-off run and every project check, and for the derivative then its ECO (`make signoff-eco`); it passes only on SIGNOFF PASS. `make -j2 signoff THREADS=7` builds both side by side in about 110 minutes, the ECO after the derivative; `make signoff-density_engine` and `make signoff-density_engine_1k` take one |
| `make classes` | the worst path of each path class, and of each bank's read, at placement and after routing |
| `make classes-signoff` | the same classes on the slow parasitics of the sign-off run, which read as its timing does; `make reset-tree` counts the core reset tree and the repair buffers on it |
| `make check-clocks` | the clock check alone: insertion, skew and every SRAM's lead at three corners |
| `make check-em` | the supply grid's electromigration on the sign-off run's currents (also a step of `make check-targets`) |
| `make mutant-trace` | the base's sign-off mutants under `tests/mutants/` compared with the design in every output and SRAM access of all twelve bench entries; `make mutant-trace-case` holds the comparison to see a caught mutant |
| `make macro-power`, `make tap-currents` | the SRAMs' counted access energy against a sign-off run's power, and the current of each supply tap |
| `make power-windows` | power by group and unit on the base's workload run and on the sign-off's window of the peak run (`PEAK_NS="FROM TO"` for another span), each from its own sign-off power run; `make power-window-other OTHER_NS="FROM TO"` takes another span of the peak run, and `POWER_CHECKS=power,ir` adds the static drop |
| `make load-ratios`, `make cell-count` | the share of cycles in which each register group loads, and the placed cells by type with their area and the buffers on tie nets |
| `make check-ties`, `make release-targets` | the final netlist's tie nets, and release 2.1's power and cell targets against release 2.0's figures (base only) |
| `make handoff`, `make check-views` | every hand-off view in `build/DESIGN/handoff` (for the derivative its ECO's, in `build/density_engine_1k/eco1/handoff`), and the views held to the layout, and for the base to release 1.1's abstract (`runs/views.rst`) |
| `make equivalence-release` | the base's synthesized netlist proved against the RTL of release 2.2 (`RELEASE_COMMIT`, f5de32d by default), taken from the project's history; `make equivalence-release-case` holds it to fail on release 1.0's RTL |
| `make bench-regression` | the testbench, model and design description of release 2.2 (`BENCH_COMMIT`, f5de32d by default) in a scratch copy with this RTL, through the sign-off's design and bench checks (base only) |
| `make eco`, `make signoff-eco`, `make eco-target ECO_TARGET=...` (derivative) | the derivative's metal-only ECO: the patched copy of the sources (`make eco-src`), its synthesis, the plan `eco/plan.tsv` held to the finished layout, the stage, the ECO's GDS, views and picture; then its sign-off with every project check; `eco-target` runs any other target, such as `classes-signoff`, on the ECO's layout (`runs/release_3_2.rst`) |
| `make test-cases`, `make check-views-cases` | the project's checks on their bad inputs under `tests/cases/` |
| `make model` | the two protocol models (needs the Debian package rumur) |

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the synthesis, layout, simulation and equivalence tools named in the tool notes under [tools/](tools/), which also say which tool runs each step.

The hand-off to chip integration is described in `doc/integration.rst`, with a section of its own for the derivative: what changes for the chip from release 1.1, the views and where make puts them, pins, clocks and latency, port budgets, resets, scan, BIST, supply taps and the chip grid's share of the drop, the chip's own tasks and every figure that the chip needs, each naming its run.

## Open items

| Item | Figure | Reason |
|---|---|---|
| drc rule/TM2.c, both main lines and the ECO | TopMetal2 density 0.00% against 25% | `tool:` the sign-off command's density deck judges every layer of the kit, and the specification gives TopMetal2 to the chip grid; `checks/topmetal2.py` stands in. Seen again at sign-off 1.6d on all three GDS files of release 3.2 |
| SRAM access energy in the sign-off's power | 131.98 mW (base) and 159.15 mW (derivative) of SRAM power on the peak span | the analysis weighs each condition of an SRAM's access energy by independent pin duties, and the wrappers' enables are correlated on gated clocks; each configuration adds the rest per macro type (`macro_mw`), and `make macro-power` fails if the sum leaves the counted accesses by more than 2%. The values hold for that run and window and must be derived again when either changes |
| Mutant survivors, base | 26 of 30 (the bar) and 18 of 20 | the depth parameter changed the RTL's text, so the draw changed. 19, 103 and 108 take away resets that act only in a reset's first cycle; 20 (a bank write enable stuck on) changes power only. 7 (the mask SRAM's BIST enable stuck on) and 11 (bank 9's forward gate held open by its test enable) were compared cycle by cycle in all 12 runs (`make mutant-trace`): 7 adds mask SRAM reads in the bist run and changes no output, 11 changes no output and no SRAM access. The comparison runs two-state from zero, while the sign-off's mutant runs start from all ones |
| Mutant survivors, derivative | 29 of 30 and 18 of 20 | 0 (the readout's `issue_valid` without reset, which empties within five edges of a reset), 92 (`slot_decay` inverted, undone at every write beat by the held copy) and 103 (`slot_write` set on readout beats, which never update) change no port and no SRAM access: the outputs and SRAM accesses of all 12 runs were compared cycle by cycle with and without each (`doc/verification.rst`). Mutant 18 (bank 1's BIST_INJECT decode) survived the first draw and is now caught by the bist run's new phase |
| Testbench weaknesses | `meeting`, `clear_period`, `clear_race` pass | a DECAY_PERIOD write shows no port its cycle, so a restart a few cycles late but before the acknowledge still passes for a write, and for a clear a restart 2 cycles late passes; `reg_rst_n` never cut a transfer before it reached the core; FRAMING_ERRORS after a clear is bounded over the clear's window; the upper half of each derivative bank is reached by BIST resets only through complete runs; listed in `doc/verification.rst` |
| Derivative bench time | 27.8 s of simulation on the main line and 29.1 s on the ECO's patched copy against 40 s in release 3.2's run | the bench is near its limit under load; the `single_shot` run took its time from the trigger entry, and the next run that the bench gains must find its time in the bench's own cost |
| SRAM pin metal under the solver's model | derivative 1.149 of its average DC limit at 125 C (4 segments over 1.0), base 0.466 | the EM check lists the SRAMs' own Metal4 pin segments and does not hold them: the solver joins a macro's pins at one node at mid-height with no resistance, so it runs current along the pins and through the macro by a path that the macro does not have. The SRAM's maker signs its own metal; the Via4 arrays onto the pins are held (0.249 and 0.182) |
| Derivative's taps | 5.8 to 44.1 mA a tap at peak | taps 1 and 4 stand in spines and tap 5 over the open east column, where their straps reach few cells and no bank, so taps 0, 2 and 3 carry most of the current (55 mA each at 1.25 times peak, worst EM ratio on the block's side 0.773). The chip's TopVia2 at those taps must carry it (`doc/integration.rst`) |
| Base's hand-off | release 3.2 in place of release 3.1 | the spare registers make a new layout from the route stage on; pins, pin order, taps and abstract are release 1.1's (`lef_frozen` passes), but tap currents, drop and timing views moved a little, and the chip must read its grid's share again (`doc/integration.rst`) |
| Single-shot bench | every case passes against the model | the bench learns the access edge at the ports and reads the specification's "after the write" as exact to the edge; the write and read probes use one-bin spectra ended early; the edge at which TRIGGER_COUNT and LAST_TRIGGER change is not given by the specification, so they are checked after each case (`doc/verification.rst`, Revision 3) |
| Estimates | power and static IR | activity from a simulation without cell delays, power at the typical corner only, ideal supplies at the taps, no dynamic drop. The peak run's filled bitmap is a transient, and its decay sweep is an upper bound for that case |
| Release 1.1's power and drop | recorded 38.86 mW and 0.35% / 0.39% | left out about two thirds of the SRAM energy; corrected by scaling only (`runs/power_macros.rst`) |
| Forecasts of the lead trim | up to 14 ps off for a new place or feed | absorbed by the measured rounds; every SRAM ended inside its band in both designs |
| Not run | | dynamic IR, electromigration of signal and clock wires and peak or RMS limits, the chip's TopVia2 and TopMetal2 at the taps, the stricter antenna deck, the SRAMs' insides, the bench in the four-state simulator, the single-shot cases with `rst_n` between a raise and its `trig_hit` or cutting a CONTROL write, a second clean rebuild at the record commit |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/log2_table.v` is generated by `scripts/gen_log2_table.py` |
| `tb/`, `model/` | the top-level testbench, the bit-exact reference model, and the protocol models |
| `eco/` | the derivative's revision 3 as patches to copies of the RTL, model, testbench, specification and design description, and the ECO's plan of connections on the release 3.2 layout (`eco/plan.tsv`) |
| `designs/` | the derivative's design description and each design's make include (the base's description is `design.json`) |
| `constraints/` | SDC for the modes `func` and `shift`, with the core period read from each design description |
| `flow/`, `tools/`, `scripts/` | the layout flow, one script per stage, release 1.1's abstract that the floorplan and views keep (`flow/abstract_1_1.txt`, generated by `checks/lef_frozen.py`), and the tool layer |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | a sign-off configuration for each design and for the derivative's ECO, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the floorplan, verification, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
