Own checks on bad inputs
========================

Each of the project's own checks was run once on an input that must fail, to see that it does. The bad inputs were copies in scratch build folders, except the floorplan misses, which stand in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - Floorplan check
     - ``tests/cases/floorplan_misses.tcl``: 60% utilization, 10 um halos, 200 um channels, 100 um of rows above the lone bank
     - 31 misses and a non-zero exit (the floorplan misses record)
   * - Floorplan check
     - the placed design with bank 12 turned to R0 and raised 20 um
     - 15 misses, among them the lone bank's orientation and place
   * - Flow checks
     - an SDC naming a missing port, an SDC without ``scan_out`` delays, an SRAM 1 nm off grid, a VDD pin left open
     - "2 names or constraints match nothing", "8 unconstrained endpoints", and both layout faults
   * - Equivalence proof
     - the placed netlist with one nand2 changed to a nor2
     - exit 1, naming that cell
   * - Clock tree check
     - the placed design before the clock tree, and a missing DEF
     - insertion 17.0 ns and skew 13.4 ns, exit 1; "cannot run", exit 1
   * - Decap check
     - the database after the clock tree, before decap
     - 0%, exit 1
   * - Spare check
     - the same database, before spares
     - "no spare cell", exit 1
   * - Scan shift
     - the final netlist with two scan inputs swapped between chains 1 and 4, with one flop of chain 2 bypassed, and an order file that puts chain 7 on ``clk``
     - chains 1 and 4 fail with the two swapped flops named, chain 2 fails one bit short, and the wrong clock fails
   * - Unknown outputs after reset
     - the RTL with the reset of ``bmp_last`` removed
     - ``bmp_last`` unknown in 267 samples from 25 ns on, and the check fails
   * - Global-route overflow stop in the route stage
     - the old supply via stacks, as wide as the straps (``rail_via_columns`` of 14)
     - "global route overflow on 2 gcell edges", and the stage stops (the supply-via record)
   * - TopMetal2 check of the final GDS
     - ``tests/cases/topmetal2_shape.py``: a GDS with one TopMetal2 fill square in a cell below the top; also a missing GDS, a corrupt file, no top cell, two top cells, an empty top cell, and a layer table without TopMetal2
     - "FAIL topmetal2: 1 shape on layer 134", exit 1, and exit 1 on each of the others
   * - CI sign-off steps
     - a stand-in sign-off output with a FAIL line under SIGNOFF PARTIAL, and one that ends SIGNOFF OPEN
     - both stop CI
   * - SRAM clock lead in the clock tree check
     - ``tests/cases/sram_clock_early.tcl``: the routed layout with bank 5's SRAM clocked from the top of its bank's tree, past its leaf
     - "FAIL lead clk slow: g_bank[5].u_bank.u_sram.u_macro clock 1.062 ns, earliest of 64 read-data registers 1.533 ns ..., lead 0.471 ns (0.17 to 0.23)" and "FAIL clock_tree: lead outside 0.17 to 0.23 ns at slow for 1 of 14 SRAMs: g_bank[5].u_bank.u_sram.u_macro", exit 1, while the skew of 0.529 ns still passes
   * - SRAM access power
     - ``tests/cases/macro_power_no_access.log``: a passing workload log without the access counter's lines
     - "FAIL macro_power: no access in tests/cases/macro_power_no_access.log", exit 1
   * - Spare check, release 3.2's groups
     - ``tests/cases/spare_without_register.tcl``: the final DEF with group 5's register removed
     - "FAIL spares: 1 of 93 groups without one tie-low, a NAND2, an inverter and a register, such as group 5: no register", exit 1
   * - Floorplan and scan check, free spare registers apart
     - ``tests/cases/spare_register_connected.tcl``: the final database with ``test_mode`` on the D pin of group 5's register, so that it is no longer free and stands in no chain
     - "FAIL  4419 of 4420 scan flops in exactly one chain", the same for scan enables, 2 misses, non-zero exit
   * - Scan shift bench, free spare registers apart
     - ``tests/cases/spare_register_connected.py``: the final netlist with the same connection
     - "FAIL scan_shift: 1 scan flops of ... stand in no chain, such as spare_5_2", exit 1
   * - ECO plan against the layout
     - ``tests/cases/eco_plan_twice.tsv``: a plan that takes one spare pin in two circuits
     - "FAIL eco_plan: line 3: spare_5_0/A is connected twice, first on line 2", exit 1
   * - Abstract held to release 1.1's
     - ``tests/cases/lef_pin_moved.py``: a LEF written from release 1.1's abstract with the ``fft_valid`` port one track (0.42 um) further north
     - "FAIL lef_frozen: 1 lines of the reference abstract differ from build/density_engine/checks/lef_pin_moved.lef (1 new)", naming the ``fft_valid`` shape on both sides
   * - Hand-off manifest
     - a hand-off folder holding a view out of the list (``make handoff-cases``)
     - "handoff_manifest: ...: missing none, not in the list ['case_old.lef']", exit 1
   * - Build comparison
     - two build folders whose netlist differs in one line (``make handoff-cases``)
     - "differs  case/final/case.v", "1 differ", exit 1
   * - Faulty variants of the ECO
     - ``tests/cases/eco_fault_harmless.patch``: a variant that changes only a comment (``make eco-faults-case``)
     - "NOT CAUGHT  eco_fault_harmless: no run of the bench failed", "eco-faults: 1 failed", non-zero exit

Most of these runs were made while the checks were written and are not repeated in CI. Those with inputs under ``tests/cases/`` are repeated. The floorplan misses rerun with ``make BUILD=build/flow-dev/bad SETTINGS=tests/cases/floorplan_misses.tcl check-floorplan``. ``make test-cases`` runs the TopMetal2 check, the clock tree check, the SRAM access power check, the spare, floorplan and scan shift checks and the ECO plan check on their bad inputs, and ``make check-views-cases`` runs the abstract check on its moved pin. Each case passes only when its check fails with the line above. CI runs both targets, and ``make signoff`` runs them after the sign-off command. CI also runs ``make handoff-cases`` (base) and ``make eco-faults-case`` (derivative), seen passing on their bad inputs in CI at c77f8df and 4989c90. The three new lines above are from the sign-off run of release 2.0's layout, ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` in the working tree at commit 7587805, where both targets reported 0 failed. The clock case builds its layout from the routed DEF in the build folder, so its figures follow that layout. On the layout of the commit that added it the lead was 0.479 ns.
