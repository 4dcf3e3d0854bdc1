Release 1.0
===========

Release 1.0 of ``density_engine`` is commit 22f204a, with the RTL frozen at 188a696 and the layout of the narrowed supply via stacks (``power_grid_vias.rst``). This record holds three runs of the sign-off command on that layout, the project's own checks, the worst paths and what limits them, one probe outside ``make signoff``, and what was not run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, folder
     - Verdict
     - Time
   * - ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` from a clean checkout, empty build folder
     - 401c2f3
     - SIGNOFF OPEN, drc open on TM2.c; 27 passed; record wrote ``runs/signoff.csv``; every own check passed
     - 1,491 s after the flow (flow 10 min, 9.4 of them fill)
   * - ``make signoff THREADS=8`` from a clean checkout, empty build folder (``release``)
     - 22f204a
     - SIGNOFF OPEN, drc open on TM2.c; 28 passed, record passed; every own check passed
     - 2,107 s (flow 10 min, sign-off command 1,323 s, own checks 3 min)
   * - ``signoff run signoff/density_engine.toml --release`` on the result of ``release``
     - 22f204a
     - SIGNOFF FAIL, drc failed on TM2.c alone; 28 passed, record passed
     - 889 s (drc 886 s, without the extra rules)
   * - ``signoff run signoff/density_engine.toml --only lock`` in the working tree, where the locked limits can be read
     - 22f204a
     - PARTIAL, lock passed (2 of 2 items)
     - 0 s

The first run recorded the figures that had moved since the earlier layout. Committed as 22f204a with the layout picture of that run, they were then met by ``release`` without ``--record``. The two runs gave the same final DEF and netlist (equal checksums), and the same figures.

Sign-off command
----------------

``release`` took 35 minutes: 10 for the flow (fill 528 s of it) and 25 for the sign-off command and the own checks. The sign-off command ended open on drc alone, and record passed against the committed ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 87 s
    PASS  ir           2 of 2 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 515 s
    PASS  lvs          11 of 11 items passed, 625 s
    OPEN  drc          3 of 4 items passed, 1323 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1388.16, 871.29)
            in density_engine [open: tool: the density deck judges every layer of the kit, but TopMetal2
            belongs to the chip grid by the specification ...]
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN density_engine (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

The other 22 checks passed as well (design, size, structure, bench, antenna, placement, grid, parasitics, electrical, corners, crossings, equiv, macros, coverage, constrained, clocks, exceptions, sdc, gatesim, power, routing, rtl). Lock printed N/A, since a clone outside the project's working tree has no locked limits to compare with, so it was run on its own in the working tree at the same commit, where it passed. ``make signoff`` itself ends in failure on this verdict, as it must: only SIGNOFF PASS is signed off.

Density figures of the same drc run: Activ 36.97%, GatPoly 19.09%, Metal1 to Metal5 43.27%, 38.88%, 40.75%, 47.18% and 50.51%, TopMetal1 39.61%, TopMetal2 0.00%. Every figure of the report, 99 in all, equals that of the first run at 401c2f3 but the simulator's run time.

Release run
-----------

Under the release bars nothing may be open, so the pending TM2.c row no longer keeps the verdict open, and the same single item fails::

    FAIL  drc          3 of 4 items passed, 886 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1388.16, 871.29)
            in density_engine [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL density_engine (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed under the release bars, with the same figures as ``release``. What failed is the kit's global TopMetal2 density, 0.00% against 25%, on the layer that the specification gives to the chip grid; the block holds no shape there by design, and the chip's grid and fill set that density. Release 1.0 is therefore not signed off.

Before and after
----------------

The earlier layout is the routing close run's (``route_close.rst``), recorded in ``runs/signoff.csv`` before this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout
     - Release 1.0
   * - Setup slack, ``func``, slow corner
     - +0.976 ns
     - +0.986 ns
   * - Setup slack, ``shift``, slow corner
     - +7.186 ns
     - +7.184 ns
   * - Hold slack, fast corner
     - +0.050 ns
     - +0.100 ns
   * - Recovery / removal slack, least over modes and corners
     - +2.10 / +0.41 ns (``func``)
     - +2.07 / +0.27 ns (removal in ``shift``, fast)
   * - Static IR drop, VDD / VSS
     - 0.233% / 0.273%
     - 0.350% / 0.390%
   * - Power, workload run, typical corner
     - 38.864 mW
     - 38.859 mW
   * - Cell area, placed cells
     - 601,896 um2, 39,123
     - 604,308 um2, 39,419
   * - Hold cells on SRAM inputs
     - 901 of 1,033
     - 1,121 of 1,352
   * - Wire length
     - 2,432,640 um
     - 2,431,079 um
   * - Global-route overflow
     - 1 track on 1 gcell edge
     - none
   * - Clock insertion / skew, ``clk``, slow
     - 1.602 / 0.427 ns
     - 1.600 / 0.434 ns
   * - Decap, spares
     - 6.00%, 0.92%
     - 5.98%, 0.91%

The static drop rose because each supply via stack from the rails to TopMetal1 now has 2 columns of cuts in place of 14; it stays under a quarter of the 1.6% limit. Hold rose because the routed repair now works to a hold margin of 0.07 ns, and 0.08 ns on SRAM inputs.

Worst paths
-----------

Setup, ``func``, slow corner, +0.986 ns: ``g_bank[6].u_bank.request_shift[2]`` to ``g_bank[6].u_bank.forward_data[15]``, 6.70 ns of data path through 37 cells after 1.61 ns of clock. It is the decay of a count: ``request_shift`` holds the decay exponent k, which selects the right shift of each 16-bit count and the mask of the bits shifted out, and the stored count less the shifted count and the remainder bit goes back to the SRAM through ``forward_data``. The select fans out over the four lanes through three buffers, and the 16-bit subtraction's borrow then ripples through a chain of ``o21ai`` and inverter pairs. Logic depth, not wire, sets the path: the largest load on it is 38 fF.

Setup, ``shift``, slow corner, +7.184 ns: the register-port crossing ``u_register_port.held_wdata[19]`` (``reg_clk``) to ``u_register_port.access_write_data[19]`` (``clk``), 0.83 ns in three cells against its ``set_max_delay`` of 8.333 ns. In ``shift`` both clocks run at 40 ns, so this fixed bound is the tightest check. It is 2 ps less than on the earlier layout.

Hold, fast corner, +0.100 ns in both modes: ``g_bank[9].u_bank.forward_data[54]`` into its SRAM's ``A_DIN[54]``. The SRAM asks 0.392 ns of hold after its clock, which arrives within 2 ps of the flop's. The data path has a hold buffer and reaches the pin at 1.105 ns, against 1.005 ns required after the 50 ps uncertainty. The SRAM inputs' hold time sets all five of the worst hold paths but the input ports: ``fft_q[9]`` has +0.106 ns and ``reg_wdata[1]`` +0.132 ns.

Project checks
--------------

Every own check passed in ``release``, as in the first run::

    PASS  check-scan             2 s  check-scan: 0 failed
    PASS  check-x                2 s  check-x: 0 failed
    PASS  check-targets         86 s  check-targets: 0 failed
    PASS  check-views           86 s  check-views: 0 failed
    PASS  test-cases             4 s  test-cases: 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Scan shift
     - 8 chains of 4,258 flops (seven of 596 on ``clk``, one of 86 on ``reg_clk``) shifted through at 40 ns, every flop holding its bit
   * - Unknown outputs after reset
     - 5 control outputs known in 8,642 ``clk`` and 3,599 ``reg_clk`` samples, on the RTL and the final netlist
   * - Clock tree, slow / typical / fast
     - insertion 1.600 / 1.046 / 0.727 ns, skew 0.434 / 0.294 / 0.206 ns over 4,186 sinks with 14 SRAM clock pins (limits 3.0 and 0.6 ns)
   * - Decap
     - 2,959 cells, 5.98% of 604,308 um2 of standard cells
   * - Spares
     - 90 groups of 360 cells, 0.91% of 39,433 logic cells, farthest flop 137.2 um
   * - Floorplan
     - 0 misses on the final layout
   * - TopMetal2
     - 0 shapes on layer 134 in the final GDS and the 361 cells below it
   * - Views
     - LEF: 216 signal pins, 6 taps per supply net, obstructions on Metal1 to TopMetal1; Liberty: 780 figures per corner, none beyond the tolerance; netlist: 0 differences from the proved one
   * - Bad inputs
     - the TopMetal2, abstract, Liberty and netlist checks each failed on their case

Probe: the antenna deck in its stricter form
--------------------------------------------

Sign-off counts antennas on the routed database and the kit's deck gives a gate credit for a diode that only a higher metal joins. The kit's antenna deck was therefore run on the final GDS of the first run (the same layout) with that credit removed and each gate's ratio cleared only by a diode of over 0.16 um2 on the gate's own net, the form that shows antennas missed at an SRAM's or a hardened block's edge. The copy of the deck was made at run time in a scratch folder outside the repository; it is not a step of ``make signoff``.

- Final GDS: 0 markers in 31 categories (rules Ant.a to Ant.i on every metal and via), 8 min 41 s on one thread, 2.6 GB.
- A bad input, a 0.13 x 1 um gate on a 500 um Metal1 wire drawn in a scratch GDS, gave one marker on each metal's rule Ant.b, as it must.

Testbench and mutants
---------------------

The first run of the bench on the integrated RTL failed in all ten runs, from two causes. The bench drove the ports from class methods, and the simulator does not re-evaluate the design's logic after a class method writes a signal, so the design saw some inputs one edge late; the bench now drives them from a module process, with no check or stimulus changed. The register port lowered ``reg_ack`` before the core's acknowledge had cleared, so an access that followed another took 8 cycles, and the RTL was fixed. On the RTL of 188a696 at 8.333 ns the ten runs, with the protocol model cases, took 5.0 s of simulation (bist 1.3 s, decay 1.3 s, stalls 0.7 s, resets 0.6 s, the others under 0.5 s each).

The mutant check on the RTL of 188a696, before the tests below were added, with them, and under sign-off 1.6d (``signoff run signoff/density_engine.toml --only design,bench,coverage,mutants``), which sets aside mutant 6 (a clock gate's test enable stuck at 0, seen only when ``scan_en`` rises) and draws another:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before
     - Caught now
     - Caught under 1.6d
     - Bar
   * - All modules
     - 26 of 30
     - 28 of 30
     - 28 of 30
     - 26
   * - Control logic
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - 14

Three survivors got a test each:

- 9 (``reg_req`` stuck at 0 where ``served`` is held) fails registers, through a master that keeps ``reg_req`` high after ``reg_ack``.
- 23 (``bist_lsb`` inverted, so the two words of a BIST frame swap) fails bist, through ``rst_n`` in a BIST run, which leaves every bank with three changes of background.
- 100 (the readout's ``write_pointer`` without reset) fails resets, through ``rst_n`` while words wait for a slow receiver.

Four survive. 18, 103 and 108 take away resets that act only in a reset's first cycle. 29 holds bank 7's SRAM enable at 1, and its extra reads reach a port only on ``bmp_data`` while ``bmp_valid`` is low, which the specification does not define and the design itself changes in 1 to 13 cycles of every run. These checks were tried against them and not kept:

- References to the registers by hierarchical name compiled on the RTL and failed 103 and 108 on hand-made copies, but did not elaborate on the flattened netlists or the mutant check's copy.
- A checker bound to the module types compiled everywhere but bound to no instance in the netlists or the mutant copy.
- A checker bound to the two SRAM macro modules flagged ``A_MEN`` from the third ``clk`` edge of ``rst_n``. It failed all ten runs of mutant 29 in the mutant check's copy with no false alarm on the RTL or either netlist, but the specification does not forbid an enable in reset, and the sign-off's design check rejects a bind into the design.

Not run
-------

- Dynamic IR drop and electromigration: no check asks for them, and none was run. The tap currents (``doc/integration.rst``) come from the static analysis.
- The extra rules of the kit's DRC deck: ``[decks] extra_rules = false`` at this size, as the sign-off command advises over 10,000 cells.
- Timing of the SRAMs inside and DRC and LVS inside them: the kit's SRAMs are black boxes to sign-off.
- An ECO stage: nothing failed that it would mend. The 2 ps of shift setup above harm no limit.
