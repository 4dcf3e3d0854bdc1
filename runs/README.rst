Runs
====

Each row is a run that decided something. For the placements, setup figures
are at the slow corner with wires estimated from placement and ideal clocks, so
hold is not timed before the clock tree, and overflow is that of a trial global
route. For the routed runs, setup is sign-off's at the slow corner and hold
sign-off's at the fast corner, both on extracted wires, and DRC counts the
router's own markers; runs judged at global route carry the router's figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Banks
     - Stage reached
     - WNS func / shift (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - 12-bank trial placement
     - 12
     - detailed placement
     - +0.686 / +7.216
     - 0 / 0
     - not timed
     - 3 tracks on 3 gcell edges
     - not routed
     - 34,797 cells, 533,330 um2, 55.21%
     - `place_12_banks.rst <place_12_banks.rst>`_
   * - 13-bank placement, repair alone
     - 13
     - detailed placement
     - +0.747 / +7.063
     - 0 / 0
     - not timed
     - none
     - not routed
     - 36,561 cells, 562,228 um2, 55.20%
     - `place_13_banks.rst <place_13_banks.rst>`_
   * - 13-bank placement, SRAM inputs buffered
     - 13
     - detailed placement
     - +0.747 / +7.063
     - 0 / 0
     - not timed
     - 1 track on 1 gcell edge
     - not routed
     - 36,665 cells, 563,172 um2, 55.22%
     - `place_13_banks.rst <place_13_banks.rst>`_
   * - Floorplan check on the planted misses
     - 13
     - scan chains, check fails
     - not reported
     - not reported
     - not timed
     - not measured
     - not routed
     - 60.01% starting utilization
     - `floorplan_misses.rst <floorplan_misses.rst>`_
   * - First routed run
     - 13
     - GDS with fill and views
     - +0.961 / +7.213
     - 0 / 0
     - +0.063 ns
     - 1 track on 1 gcell edge
     - 0
     - 40,531 cells, 611,520 um2, 56.9%
     - `route_first.rst <route_first.rst>`_
   * - Shallow clock tree, clocks on Metal4 and Metal5
     - 13
     - detailed route
     - +0.84 / not reported (router)
     - 0 / 0
     - +0.08 ns (router)
     - 1 track on 1 gcell edge
     - 0
     - not reported
     - `route_close.rst <route_close.rst>`_
   * - Shallow clock tree, clocks up to TopMetal1
     - 13
     - GDS with fill and views
     - +0.966 / +7.185
     - 0 / 0
     - +0.057 ns
     - none
     - 0
     - 39,154 cells, 601,327 um2, 56.7%
     - `route_close.rst <route_close.rst>`_
   * - Slews kept under 80% after placement, SRAM clock nets renamed, full sign-off
     - 13
     - GDS with fill and views
     - +0.968 / +7.174
     - 0 / 0
     - +0.056 ns
     - none
     - 0 (DRC: TM2.c only)
     - 39,060 cells, 600,717 um2, 56.6%
     - `route_close.rst <route_close.rst>`_
   * - Register-port fix in the RTL, slews repaired on global routes, full sign-off
     - 13
     - GDS with fill and views
     - +0.976 / +7.186
     - 0 / 0
     - +0.050 ns
     - 1 track on 1 gcell edge
     - 0 (DRC: TM2.c only)
     - 39,109 cells, 601,896 um2, 56.7%
     - `route_close.rst <route_close.rst>`_
   * - Clean checkout, make signoff
     - 13
     - GDS with fill and views, full sign-off
     - +0.976 / +7.186
     - 0 / 0
     - +0.050 ns
     - 1 track on 1 gcell edge
     - 0 (DRC: TM2.c only)
     - 39,123 cells, 601,896 um2, 56.0%
     - `signoff_clean.rst <signoff_clean.rst>`_
   * - Clean checkout, make signoff again at b0d37d4
     - 13
     - full sign-off, SIGNOFF OPEN
     - +0.976 / +7.186
     - 0 / 0
     - +0.050 ns
     - 1 track on 1 gcell edge
     - 0 (DRC: TM2.c only)
     - 39,123 cells, 601,896 um2, 56.0%
     - `signoff_clean.rst <signoff_clean.rst>`_
   * - Supply via stacks of 2 columns, sign-off but the function group
     - 13
     - GDS with fill and views, sign-off without function checks and record
     - +0.986 / +7.184
     - 0 / 0
     - +0.100 ns
     - none
     - 0 (DRC: TM2.c only)
     - 39,419 cells, 604,308 um2, 56.1%
     - `power_grid_vias.rst <power_grid_vias.rst>`_
   * - Hand-off views held to the layout
     - 13
     - hand-off folder, make check-views
     - same layout
     - same layout
     - same layout
     - none
     - not a layout run
     - same layout
     - `views.rst <views.rst>`_
   * - Clean checkout, make signoff with --record at 401c2f3
     - 13
     - full sign-off, SIGNOFF OPEN
     - +0.986 / +7.184
     - 0 / 0
     - +0.100 ns
     - none
     - 0 (DRC: TM2.c only)
     - 39,419 cells, 604,308 um2, 56.1%
     - `release_1_0.rst <release_1_0.rst>`_
   * - Release 1.0: clean checkout, make signoff at 22f204a, then --release
     - 13
     - full sign-off, SIGNOFF OPEN; release run SIGNOFF FAIL on TM2.c alone
     - +0.986 / +7.184
     - 0 / 0
     - +0.100 ns
     - none
     - 0 (DRC: TM2.c only)
     - 39,419 cells, 604,308 um2, 56.1%
     - `release_1_0.rst <release_1_0.rst>`_
   * - Release 1.1 ECO in the working tree, make signoff-1.1 with --record
     - 13
     - metal-only ECO on release 1.0, full sign-off of density_engine_eco1, SIGNOFF OPEN
     - +0.986 / +7.184
     - 0 / 0
     - +0.100 ns
     - none
     - 0 (DRC: TM2.c only)
     - 39,419 cells as release 1.0, 5 spares used, 14 nets rerouted
     - `release_1_1.rst <release_1_1.rst>`_
   * - Release 1.1: clean checkout, make signoff at 639ea87 (both releases), then --release
     - 13
     - both full sign-offs SIGNOFF OPEN; release run of 1.1 SIGNOFF FAIL on TM2.c alone
     - +0.986 / +7.184
     - 0 / 0
     - +0.100 ns
     - none
     - 0 (DRC: TM2.c only)
     - 39,419 cells as release 1.0, 5 spares used, 14 nets rerouted
     - `release_1_1.rst <release_1_1.rst>`_
   * - SRAM access energy in power and IR, 135 MHz layout of the main line
     - 13
     - sign-off power and ir only, SIGNOFF PARTIAL; 94.20 mW on the workload, 156.65 mW at peak, drop 0.79% on VSS
     - not timed by sign-off
     - not timed
     - not timed
     - not reported
     - not checked
     - not measured
     - `power_macros.rst <power_macros.rst>`_
   * - First 135 MHz layout (8a425db), make signoff in the working tree
     - 13
     - full sign-off, SIGNOFF FAIL on drc (TM2.c) and record (figures of 120 MHz); SRAM clocks on release 1.0's aim; own checks not completed, the working tree moved during the run
     - +0.157 / not recorded
     - 0 / 0
     - +0.110 ns
     - none
     - 0 (DRC: TM2.c only)
     - 30,798 synthesized cells
     - `release_2_0.rst <release_2_0.rst>`_
   * - Release 2.0 layout (7587805) in the working tree, make signoff with --record
     - 13
     - full sign-off, SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passed
     - +0.229 / +6.281
     - 0 / 0
     - +0.095 ns
     - none
     - 0 (DRC: TM2.c only)
     - 31,636 synthesized, 40,070 placed cells, 620,238 um2, 56.4%
     - `release_2_0.rst <release_2_0.rst>`_
   * - Release 2.0: clean checkout, make signoff at c1c69ac, then --release
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed with record; release run SIGNOFF FAIL on TM2.c alone; every project check passed
     - +0.229 / +6.281
     - 0 / 0
     - +0.095 ns
     - none
     - 0 (DRC: TM2.c only)
     - 31,636 synthesized, 40,070 placed cells, 620,238 um2, 56.4%
     - `release_2_0.rst <release_2_0.rst>`_
   * - Release 2.0 baseline for release 2.1: clean worktree of 02a149c, make signoff, then power on both windows, load ratios and cell count
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; 24.783 mW outside the SRAMs on the whole window, 159.062 mW on the peak span
     - +0.229 / +6.281
     - 0 / 0
     - +0.095 ns
     - none
     - 0 (DRC: TM2.c only)
     - 39,686 cells, 616,783.5 um2 without fill, decap and spares; 986 buffers on tie nets
     - `power_baseline_2_0.rst <power_baseline_2_0.rst>`_
   * - Release 2.1 RTL gating on release 2.0's flow (47056ba), make finish and power on both windows
     - 13
     - routed; flow's timer +0.22 / +0.11 ns; whole window 81.598 mW, 13.804 mW outside the SRAMs; peak 139.543 mW
     - +0.22 (flow's timer) / not timed
     - 0 / 0
     - +0.11 ns (flow's timer)
     - none
     - not checked
     - 38,700 cells with spares, without fill and decap
     - `release_2_1.rst <release_2_1.rst>`_
   * - Release 2.1 flow on release 2.0's RTL (3374c10): routed margin 0.05 ns, sizing down, tie-offs
     - 13
     - routed; sign-off slack and electrical only
     - +0.175 / +6.301
     - 0 / 0
     - +0.100 ns
     - none
     - 0
     - 39,224 cells, 611,302 um2 (Liberty areas)
     - `release_2_1.rst <release_2_1.rst>`_
   * - Release 2.1 RTL and flow together (396fd3a)
     - 13
     - stopped at global route
     - not timed
     - not reached
     - not timed
     - one track on 4 gcell edges of TopMetal1 over bank 6
     - not routed
     - not counted
     - `release_2_1.rst <release_2_1.rst>`_
   * - The same, no tie net of cells across an SRAM (250f302)
     - 13
     - routed; sign-off slack and electrical only
     - +0.156 / not recorded
     - 0 / 0
     - +0.099 ns
     - none
     - 0
     - 37,995 cells, 608,130.6 um2
     - `release_2_1.rst <release_2_1.rst>`_
   * - SRAM tie cells shared along each pin edge (4634ee7's flow change on 396fd3a)
     - 13
     - routed; sign-off slack, electrical, routing and antenna only
     - +0.173 / +6.56
     - 0 / 0
     - +0.113 ns
     - none
     - 0
     - 35,516 cells, 588,573.2 um2
     - `release_2_1.rst <release_2_1.rst>`_
   * - Clean clone of 4634ee7, make signoff with --record
     - 13
     - full sign-off SIGNOFF FAIL on gatesim (bank 6's decay exponent copies from a random start) and drc (TM2.c); clock check failed on bank 0's lead (0.168 ns)
     - +0.205 / +6.560
     - 0 / 0
     - +0.099 ns
     - none
     - 0 (DRC: TM2.c only)
     - not counted
     - `release_2_1.rst <release_2_1.rst>`_
   * - Release 2.1: clean clone of 8de517a, make signoff with --record
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 27 passed; every project check passed, release targets among them
     - +0.163 / +6.528
     - 0 / 0
     - +0.058 ns
     - none
     - 0 (DRC: TM2.c only)
     - 29,890 synthesized; 35,174 cells, 584,891.8 um2 without fill, decap and spares
     - `release_2_1.rst <release_2_1.rst>`_
   * - Release 2.1: clean clone of c3c4fe4, make signoff, then --release
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed with record; release run SIGNOFF FAIL on TM2.c alone; every project check passed; same layout as the run above
     - +0.163 / +6.528
     - 0 / 0
     - +0.058 ns
     - none
     - 0 (DRC: TM2.c only)
     - 29,890 synthesized; 35,553 placed cells, 588,305 um2 with spares
     - `release_2_1.rst <release_2_1.rst>`_
   * - SRAM lead trim by the clock check, finish stage again from 10_route of 4634ee7
     - 13
     - finish stage and clock check only; sign-off not run
     - +0.224 over both modes (flow's timer)
     - 0 / not recorded
     - +0.109 ns (flow's timer)
     - not recorded
     - 0
     - design area 2,593,183 um2
     - `sram_clock_trim.rst <sram_clock_trim.rst>`_
   * - SRAM lead trim by the clock check, finish stage again from 10_route of c3c4fe4
     - 13
     - finish stage and clock check only; sign-off not run
     - +0.219 over both modes (flow's timer)
     - 0 / not recorded
     - +0.071 ns (flow's timer)
     - not recorded
     - 0
     - design area 2,589,108 um2
     - `sram_clock_trim.rst <sram_clock_trim.rst>`_
   * - Peak run's two spans through power and drop, on release 2.1's layout (16c762a)
     - 13
     - power and IR only; drawing span 156.16 mW, full decay sweep 144.50 mW
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - release 2.1's layout; drop 0.765% / 0.741% on the worst rail
     - `release_2_2.rst <release_2_2.rst>`_
   * - Release 2.2: make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record in a clean clone of 1077b0d
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 27 passed; every project check passed, release targets among them
     - +0.218 / +6.490
     - 0 / 0
     - +0.068 ns
     - none
     - 0 (DRC: TM2.c only)
     - 29,890 synthesized; 35,156 cells, 584,793.8 um2 without fill, decap and spares; 35,535 placed, 588,206.7 um2
     - `release_2_2.rst <release_2_2.rst>`_
   * - Release 2.2: clean clone of f5de32d, make signoff, then --release
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed with record; release run SIGNOFF FAIL on TM2.c alone, 28 passed; every project check passed; same layout as the run above
     - +0.218 / +6.490
     - 0 / 0
     - +0.068 ns
     - none
     - 0 (DRC: TM2.c only)
     - 29,890 synthesized; 35,535 placed cells, 588,206.7 um2 with spares
     - `release_2_2.rst <release_2_2.rst>`_
   * - Release 3.0, derivative: first full layout (a scratch merge of main and the flow branch before be62d74)
     - 13 (1K)
     - full sign-off SIGNOFF FAIL on drc (AFil.g, Activ 34.59%; TM2.c) and record; every other check passed
     - +0.228 / not read
     - 0 / 0
     - +0.068 ns
     - none
     - 0 (DRC: AFil.g, TM2.c)
     - 30,234 synthesized
     - `release_3_0.rst <release_3_0.rst>`_
   * - Release 3.0, base: new RTL with the bank SRAM under ``g_sram`` (6a677fc)
     - 13
     - global route stopped: placement differs from release 2.2 and one gcell edge overflows
     - not timed
     - not timed
     - not timed
     - 1 gcell edge
     - not routed
     - 29,890 synthesized
     - `release_3_0.rst <release_3_0.rst>`_
   * - Release 3.0: make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record in a clean clone of cdcabb5, base
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; figures written equal to release 2.2's; every project check passed; layout equal to release 2.2's but 13 macro names
     - +0.218 / +6.490
     - 0 / 0
     - +0.068 ns
     - none
     - 0 (DRC: TM2.c only)
     - 29,890 synthesized; 35,535 placed, 588,206.7 um2
     - `release_3_0.rst <release_3_0.rst>`_
   * - Release 3.0: the same run, derivative
     - 13 (1K)
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passed
     - +0.103 / +7.465
     - 0 / 0
     - +0.103 ns
     - none
     - 0 (DRC: TM2.c only)
     - 30,234 synthesized; 36,800 placed, 599,390.7 um2
     - `release_3_0.rst <release_3_0.rst>`_
   * - Release 3.1: the derivative's cluster span on release 3.0's placement, whole sign-off run (ca421ff)
     - 13 (1K)
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every core reset path at least +1.85 ns
     - +0.239 / not read
     - 0 / 0
     - not read
     - none
     - 0 (DRC: TM2.c only)
     - 30,234 synthesized
     - `release_3_1.rst <release_3_1.rst>`_
   * - Release 3.1: make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record in a clean clone of 31e3c88 (6 um SRAM straps over whole banks), base
     - 13
     - sign-off SIGNOFF FAIL on routing (9 TopMetal1 spacing faults), antenna (140 nets) and drc (TM1.b, TM2.c); stopped
     - not recorded
     - not recorded
     - not recorded
     - none
     - TM1.b at 18 places, TM2.c
     - 29,890 synthesized
     - `release_3_1.rst <release_3_1.rst>`_
   * - Release 3.1: make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record in a clean clone of 65cc922, base
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passed, EM 0.579
     - +0.204 / +6.491
     - 0 / 0
     - +0.068 ns
     - none
     - 0 (DRC: TM2.c only)
     - 29,890 synthesized; 35,539 placed, 588,243.0 um2
     - `release_3_1.rst <release_3_1.rst>`_
   * - Release 3.1: the same run, derivative
     - 13 (1K)
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passed, EM 0.800
     - +0.240 / +7.420
     - 0 / 0
     - +0.111 ns
     - none
     - 0 (DRC: TM2.c only)
     - 30,234 synthesized; 36,541 placed, 599,229.2 um2
     - `release_3_1.rst <release_3_1.rst>`_
   * - Release 3.2: make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record in a clean clone of 8442d5a (spare registers), stopped
     - 13
     - base SIGNOFF FAIL on drc alone, 28 passed: M1.e at one place (a Metal1 wire 0.18 um from bank 8's edge) beside TM2.c; the derivative's sign-off stopped in its drc with every other check passed
     - not kept
     - not kept
     - not kept
     - none
     - M1.e at 1 place, TM2.c
     - 29,890 synthesized
     - `release_3_2.rst <release_3_2.rst>`_
   * - Release 3.2: make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record in a clean clone of 5237ad3, base
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passed, EM 0.579
     - +0.222 / +6.491
     - 0 / 0
     - +0.066 ns
     - none
     - 0 (DRC: TM2.c only)
     - 29,890 synthesized; 35,602 placed, 594,288.6 um2
     - `release_3_2.rst <release_3_2.rst>`_
   * - Release 3.2: the same run, derivative main line
     - 13 (1K)
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passed, EM 0.800
     - +0.242 / +7.421
     - 0 / 0
     - +0.096 ns
     - none
     - 0 (DRC: TM2.c only)
     - 30,234 synthesized; 36,569 placed, 604,538.1 um2
     - `release_3_2.rst <release_3_2.rst>`_
   * - Release 3.2: the same run, the derivative's ECO eco1 (revision 3)
     - 13 (1K)
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 29 passed, frozen (0 changes outside 21 listed cells) and goals (no cell added, removed, resized or moved; 36 nets rerouted) among them; every project check passed, EM 0.800
     - +0.242 / +7.421
     - 0 / 0
     - +0.096 ns
     - none
     - 0 (DRC: TM2.c only)
     - 30,532 synthesized (patched RTL); 36,569 placed, none added, removed, resized or moved
     - `release_3_2.rst <release_3_2.rst>`_
   * - Release 3.3: make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record in a clean clone of c77f8df, base
     - 13
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passed; every file equal to the second clean build's, and to release 3.2's but for the GDS dates
     - +0.222 / +6.491
     - 0 / 0
     - +0.066 ns
     - none
     - 0 (DRC: TM2.c only)
     - 29,890 synthesized; 35,602 placed, 594,288.6 um2
     - `release_3_3.rst <release_3_3.rst>`_
   * - Release 3.3: the same run, derivative main line
     - 13 (1K)
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passed; files as the base's
     - +0.242 / +7.421
     - 0 / 0
     - +0.096 ns
     - none
     - 0 (DRC: TM2.c only)
     - 30,234 synthesized; 36,569 placed, 604,538.1 um2
     - `release_3_3.rst <release_3_3.rst>`_
   * - Release 3.3: the same run, the derivative's ECO eco1 (revision 3, 61 more single-shot cases)
     - 13 (1K)
     - full sign-off SIGNOFF OPEN on drc (TM2.c) alone, 29 passed, frozen and goals among them; every project check passed; 13 faulty variants caught; files as the base's
     - +0.242 / +7.421
     - 0 / 0
     - +0.096 ns
     - none
     - 0 (DRC: TM2.c only)
     - 30,532 synthesized (patched RTL); 36,569 placed, none added, removed, resized or moved
     - `release_3_3.rst <release_3_3.rst>`_
