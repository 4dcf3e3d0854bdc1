# Spectrum density and mask-trigger engine

The density engine sits between the FFT and the display and acquisition logic of a real-time spectrum analyzer chip. It converts each bin of 256-bin complex spectra to a level in dB, draws each spectrum's trace into a persistence bitmap of 16-bit hit counts in 13 SRAM banks, and raises a trigger when a bin breaks a frequency mask held in a 14th SRAM. A 64-bit stream reads the bitmap out, and a register port on its own 50 MHz clock loads the mask and settings.

It is built in IHP SG13G2 as one flat level, in two designs from the same RTL. The base `density_engine` has 512x64 banks (256 by 104 rows), `clk` at 135 MHz, 29,890 synthesized cells and function revision 2. The derivative `density_engine_1k` has 1024x64 banks (208 rows), `clk` at 120 MHz and 30,234 cells. Its hand-off is the metal-only ECO `eco1`, which adds revision 3, the single-shot trigger (ID 0x44454D03), in spare cells.

![Final layout of the base](doc/images/layout_small.png)

The base's final layout from the release 3.3 run's GDS, drawn by `scripts/readme_picture.py` (`make readme-picture`): bank SRAMs in three columns of facing pairs, the thirteenth under the east column and the mask SRAM in the south band, logic blue, TopMetal1 straps green, the six supply taps red.

## Results

Neither hand-off is signed off. The sign-off gives SIGNOFF OPEN on the base, the derivative's main line and its ECO, each on DRC rule TM2.c alone (TopMetal2 density 0.00% against the kit's 25%), and SIGNOFF FAIL on it under the release bars. The specification gives TopMetal2 to the chip grid, so the block holds no shape there. The item is a `tool:` row in `signoff/pending`, and `checks/topmetal2.py` stands in. Every other check passes in all three.

The figures come from the release 3.3 run, `make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record` in a clean checkout of c77f8df with an empty `HOME`. Its recorded figures equal release 3.2's (`runs/signoff.csv`, unchanged since a5d368f), and a second clean build of c77f8df gave the same files (runs/release_3_3.rst). Setup is at the slow corner, hold at the fast one. Brackets give the derivative's main line where it differs.

| Target | Specification | Base | Derivative ECO `eco1` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN on TM2.c (`tool:`), 28 passed | OPEN on TM2.c (`tool:`), 29 passed with frozen and goals (main line 28) |
| Setup `func` / `shift`, hold | at 7.407 / 8.333 ns, uncertainty 250 and 50 ps | +0.222 / +6.491, +0.066 ns | +0.242 / +7.421, +0.096 ns |
| Core reset paths | at least +1.0 ns | +1.568 ns | +1.910 ns (main line +1.914) |
| Port budgets, crossings | FFT 3.3, readout 3.8, trigger 4.2, register 8 ns; crossings one period | met | met |
| Insertion, skew | 3.0 ns, 0.6 ns | 1.800, 0.404 ns | 1.985, 0.363 ns |
| SRAM clock lead | 0.17 to 0.23 ns | 0.195 to 0.210 ns | 0.190 to 0.210 ns |
| Trigger latency, throughput | 12 cycles; 512 cycles a spectrum | 11; 512 | 11; 512; one trigger per arm |
| Cells | about 31,000 | 29,890 synthesized; 35,602 placed, 55.89% | 30,532 synthesized (main line 30,234); 36,569 placed, 54.87%, none changed |
| Outline, pins | base: release 1.1's abstract; derivative: 53% at 1.6:1, die 7,692,000 um2 | die 2,776.32 x 1,742.58 um, abstract and pins kept | core at 52.98%, 1.61:1; die 3,502.08 x 2,196.18 um, pins frozen |
| Power | peak workload (estimate) | 156.13 mW | 180.89 mW |
| Static IR drop, `VDD` / `VSS` | 1.6% at peak | 0.688% / 0.734% | 0.958% / 0.931% |
| Supply EM, 1.25 x peak, 125 C | ratio 1.0 | 0.579 | 0.800 |
| Antennas, DRC, LVS, fill | clean on the GDS with fill | clean but TM2.c | clean but TM2.c |
| Decap | 5% of cell area | 6.01% | 5.99% |
| Spare cells | about 1%, 150 um to a flop | 93 groups, 1.04%, 128.5 um; 8 loads a tie | 15 used, 337 free, 0.92% (main line 88 groups, 128.9 um) |
| Scan, BIST, gating, four-state | on the final netlist | pass, 4,419 flops in 8 chains | pass, 4,460 flops |
| Equivalence | netlists to RTL | pass, also to release 2.2's RTL | pass, to the patched RTL (see Open items) |
| Testbench | every run, 40 s; coverage, mutants | 24.5 s under the run's load; lines 100%, branches 99.34%; 26 of 30, 18 of 20 | 25.7 s (main line 30.2 s); 100%, 99.34%; 29 of 30, 18 of 20; 13 faulty variants caught |

## Building and testing

CI runs `.ci/run`, which installs missing packages, validates the three sign-off configurations and runs the test command

    make ci

For both designs side by side: the sign-off's function checks with coverage and mutants (the ECO's on its patched copy), the flow through scan stitching with equivalence and early sign-off, the floorplan check, and the project's checks on bad inputs, in 843 s on a clean clone of 4989c90, the last commit that changes more than documents and run data. Targets build into `build/DESIGN`; `DESIGN=density_engine_1k` selects the derivative.

| Target | Does |
|---|---|
| `make place`, `make backend` | synthesis to placement; then to GDS and views |
| `make signoff` | every design and the ECO from a clean checkout to GDS, sign-off and project checks, passing only on SIGNOFF PASS |
| `make handoff` | the hand-off folder with its `MANIFEST` (the derivative's in `build/density_engine_1k/eco1/handoff`) |
| `make compare-builds OTHER_BUILD=DIR` | two builds compared file by file |
| `make eco`, `make signoff-eco` | the derivative's ECO and its sign-off |
| `make check-targets`, `make test-cases` | the project's checks, and the same on bad inputs |
| `make readme-picture` | the picture above |
| `make model` | the protocol models |

The project needs the machine's `signoff` command, whose SIGNOFF PASS alone is a sign-off, the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The synthesis, router, simulator and equivalence tools, with versions and the step each runs, are listed in [tools/README.rst](tools/README.rst).

## Open items

| Item | Figure and reason |
|---|---|
| TM2.c, all three | `tool:`, as above |
| SRAM access energy | the sign-off's pin-duty estimate misses gated enables; `macro_mw` adds the rest, held within 2% of the counted accesses by `make macro-power` |
| `rtl` check | 52 of 17,225 (base), 51 of 17,371 (derivative) and 52 of 17,374 (ECO) compare points of the magnitude multipliers rest on 20,000 random cycles, not on proof |
| Mutant survivors | base 7, 11 and 20 change power only, 19, 103 and 108 resets that act in a reset's first cycle; derivative and ECO 0, 92 and 103 change no port or SRAM access |
| Bench weaknesses | a DECAY_PERIOD restart a few cycles late passes; `reg_rst_n` never cuts a transfer before the core; FRAMING_ERRORS after a clear is bounded over its window; the derivative's upper bank halves see BIST resets only in whole runs; points of the specification on BIST timing, held requests through resets and the mask access bound are not checked |
| Single-shot bench | the access edge is learned at the ports; the probes use one-bin spectra; each reset case falls at one phase of its cycle |
| Derivative bench time | 25.7 s (ECO) and 30.2 s (main line) of the 40 s in the release 3.3 run; 40.5 s on the main line in a CI run beside a build, which the sign-off notes and passes |
| SRAM pin metal EM | derivative 1.149, base 0.466, listed and not held, because the solver joins a macro's pins at one node; the Via4 arrays onto them are held (0.249, 0.182) |
| Derivative's taps | 5.8 to 44.1 mA a tap at peak, most in taps 0, 2 and 3, which the chip's TopVia2 must carry |
| Base's hand-off | release 3.3, whose views equal release 3.2's but for the GDS dates |
| Estimates | power and drop from zero-delay activity at the typical corner, ideal supplies at the taps |
| Not run | dynamic IR, signal and clock EM and peak or RMS limits, the chip's TopVia2 and TopMetal2, the stricter antenna deck, the SRAMs' insides, the bench in the four-state simulator, the decay sweep on the ECO's layout |

The verification notes and the integration notes give each item in full, and the run records their history.

## Releases

| Release | Commit | `clk` | Change | Verdict |
|---|---|---|---|---|
| 3.3 | c77f8df | 135 / 120 MHz | hand-off manifests, two clean builds compared, single-shot reset and counter cases, documents | OPEN (TM2.c) in all three |
| 3.2 | a5d368f | 135 / 120 MHz | spare registers; derivative revision 3 by ECO `eco1` | OPEN (TM2.c) in all three |
| 3.1 | 2d5c3ad | 135 / 120 MHz | supply EM, wider SRAM straps at the tap line, derivative's reset tree | OPEN (TM2.c) |
| 3.0 | 19c0257 | 135 / 120 MHz | adds `density_engine_1k` | OPEN (TM2.c) |
| 2.2 | f5de32d | 135 MHz | bench gaps, peak workload | OPEN (TM2.c) |
| 2.1 | c3c4fe4 | 135 MHz | clock and data gating | OPEN (TM2.c) |
| 2.0 | c1c69ac | 135 MHz | revision 2 | OPEN (TM2.c) |
| 1.1 | 639ea87 | 120 MHz | metal-only ECO of 1.0 | OPEN (TM2.c) |
| 1.0 | 22f204a | 120 MHz | revision 1 | OPEN (TM2.c) |

Each release rebuilds from its own commit with `make signoff` and has a run record under `runs/`. The base's hand-off moved from release 2.2 to 3.1, 3.2 and 3.3, keeping release 1.1's pins, pin order, taps and abstract.

## Documents

| Document | For |
|---|---|
| [Design plan](doc/plan.rst) | sizing, clocks, budgets, floorplan and power |
| [Interface specification](doc/interface.rst) | ports, registers, resets and revisions |
| [Unit interfaces](doc/units.rst) | modules, wrappers and clock gates |
| [Floorplan](doc/floorplan.rst) | outline, banks, pins, grid and taps |
| [Verification](doc/verification.rst) | model, testbench, runs, mutants and weaknesses |
| [Protocol models](doc/protocol_models.rst) | the Murphi models and their findings |
| [Design review](doc/design_review.rst) | failing cases and their fixes |
| [Integration notes](doc/integration.rst) | the hand-offs: views, pins, clocks, resets, scan, taps, the chip's tasks |
| [Runs](runs/README.rst) | the run table and a record of each run |
