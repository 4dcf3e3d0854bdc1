Release 1.1
===========

Release 1.1 of ``density_engine`` builds revision 2 of the interface specification: COMMAND.clear_counters also restarts the count of the periodic decay, and ID reads 0x44450D02. It is a metal-only ECO on the finished database of release 1.0, which ``make`` rebuilds unchanged from the same RTL, constraints and flow. The new logic is five spare gates that the layout already held. This record gives the change, its cone and spare mapping, the runs, the figures before and after, the project's checks on the new layout and what was not run.

The change
----------

The RTL patch (``eco/rtl.patch``) changes two registers' next state in ``control_registers``. The restart pulse of the period count, ``decay_period_write``, now also rises for a clear of the counters, and the read multiplexer gives revision 2 in the low byte of ID. Both were found in the layout's netlist as follows. The patched RTL is synthesized with the flow's own script (``build/density_engine/eco1/1_synth.v``), and ``scripts/eco_map.py`` simulates that netlist and the release 1.0 final netlist on the same 16,384 random values of every register, macro output and input port, with ``scan_en`` and ``test_mode`` held low. Of 12,471 register inputs, macro inputs and output ports, three differ::

    Endpoints compared: 12471; changed: 3
      u_control_registers.decay_period_write/D: net _16082_, differs in 39 of 16384 patterns
      u_control_registers.held_rdata[0]/D: net _15757_, differs in 443 of 16384 patterns
      u_control_registers.held_rdata[1]/D: net _15772_, differs in 443 of 16384 patterns

The same comparison of the release 1.0 netlist against its own synthesis finds no change (``FAIL eco_map: no endpoint changed``), which is how the script ends on such an input.

For each changed input the script looks for the smallest circuit of NAND, NOR and inverter gates over nets that the layout already has: the input's old net, nets equal to a net of the new cone or to its inverse, and, for two-input circuits, every other net of the layout. The three circuits are:

.. list-table::
   :header-rows: 1

   * - Register input
     - New logic
     - Circuit
   * - ``decay_period_write/D``
     - ``period_write | clear_counters``
     - NAND of ``_16081_`` (the inverse of the DECAY_PERIOD write decode) and ``net7840`` (the inverse of the clear, a buffered copy of it nearest the register)
   * - ``held_rdata[0]/D``
     - the old input, but 0 for a read of ID
     - NAND of the old input ``_15757_`` and ``_15934_`` (low for a register access at address 0), then an inverter
   * - ``held_rdata[1]/D``
     - the old input, or 1 for a read of ID
     - inverter on the old input ``_15772_``, then a NAND with ``_15934_``

One input row of each circuit never occurs in the simulation (a DECAY_PERIOD write and a clear in the same cycle, and a read of ID whose old bit is already the new value), and the circuits take it as free. The equivalence proofs below show that this holds in the design.

Benches against both RTL versions
---------------------------------

Each bench was built as the sign-off builds it (Verilator, the same options) and run against both RTL versions:

- The release 1.0 bench fails all 10 runs on the revision 2 RTL, at its first read of ID: ``BENCH FAIL decay (start): ID reads 44450d02 after reset, model 44450d01``.
- The revision 2 bench fails all 12 runs on the release 1.0 RTL, at the same read. With only its ID expectation set back in a scratch copy, both new runs still fail, on the clear: ``BENCH FAIL clear_period (clear after 1 of 3 spectra): readout word 1826 (row 28, columns 136 to 139) is 0000000000010001, model 0000000000000001``.
- The revision 2 bench passes all 12 runs on the revision 2 RTL, in the sign-off's bench check of ``release11`` too.
- clear_race fails there too: ``BENCH FAIL clear_race (clear as a period of 2 ends, last bin offered 12 cycles after the request): readout word 1598 (row 24, columns 248 to 251) is 0001000100000000, model 0000000000000000``. The COMMAND = 0x9 phase of clear_period, added afterwards, fails on the release 1.0 RTL by itself (``readout word 3251 (row 50, columns 204 to 207) is 0001000000000000, model 0000000000000000``), and so does a scratch mutant whose clear cancels a decay requested in the same write.
- The 12 runs took 9.9 s of simulation before the COMMAND = 0x9 phase (clear_period 0.8 s, clear_race 2.8 s), and 12.8 s with it in a Verilator build of our own outside the sign-off (clear_period 1.4 s). Coverage stayed at 100% of lines and 99.7% of branches, and the mutants at 28 of 30 and 18 of 20 with the same four survivors. No drawn mutant lay in the period logic. Three faults of our own in scratch copies of the RTL: a clear that cancels a pending sweep fails clear_period, a restart 24 cycles late fails clear_race, and a spectrum at the restart always counted toward the running period passes, as the specification allows.

Spare mapping
-------------

Each circuit goes into one spare group, the one with the least wire to the register and to the drivers of its inputs that still holds the gates. The groups hold a NAND, a NOR and an inverter each, 90 groups in all.

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Group
     - To the register
     - Farthest pin
     - Feeds
   * - ``spare_30_0``
     - ``sg13g2_nand2_2``
     - 30
     - 41.3 um
     - 83.2 um
     - ``decay_period_write``
   * - ``spare_23_0``
     - ``sg13g2_nand2_2``
     - 23
     - 122.0 um
     - 126.1 um
     - ``held_rdata[0]``
   * - ``spare_23_2``
     - ``sg13g2_inv_2``
     - 23
     - 123.8 um
     - 127.9 um
     - ``held_rdata[0]``
   * - ``spare_31_2``
     - ``sg13g2_inv_2``
     - 31
     - 216.3 um
     - 216.3 um
     - ``held_rdata[1]``
   * - ``spare_31_0``
     - ``sg13g2_nand2_2``
     - 31
     - 217.2 um
     - 217.2 um
     - ``held_rdata[1]``

Group 30's NAND went to the first circuit, so the third took group 31, 217 um from its register; its path keeps 2.75 ns of setup slack. 265 spare gates remain free. The spare check counts the five as used: 90 groups, 355 free cells (0.90% of 39,433 logic cells, against 0.8% to 1.5%), and every flop within 137.2 um of a group.

The ECO stage (``flow/eco.tcl``) loads the release 1.0 database ``11_finish``, lifts ``dont_touch`` from the cells and nets of the plan, moves the spares' inputs from their tie nets to the plan's nets and the three registers' D pins to the new gates, destroys the wires of the 14 nets whose pins changed, and routes them again by incremental global routing and the detailed router. Antennas may be cured only by the router's wiring, and the stage stops on any antenna violation left, or on any cell added, removed, resized or moved. It took 7 s. The 14 nets are the five gate outputs, the three tie nets, the three registers' old D nets (``_16082_`` now drives nothing, the other two feed the new gates) and the three nets that gained a spare input.

The release 1.1 GDS is merged from the ECO's DEF and filled by the flow's own fill script, which places fill by local rules around drawn shapes. ``checks/eco_fill.py`` compares it with release 1.0's GDS: every cell placement and every shape below the first metal, Activ and GatPoly fill included, is unchanged, and metal fill moved only around the new wires::

    Metal2 10/22: 12 shapes removed, 3 added, 38.4 um2 changed within (827.6, 109.5) to (1049.8, 297.9)
    Metal3 30/22: 48 shapes removed, 2 added, 128.0 um2 changed within (829.8, 84.2) to (1043.5, 193.0)
    Metal4 50/22: 223 shapes removed, 54 added, 791.2 um2 changed within (829.8, 73.8) to (1045.5, 299.5)
    Metal5 67/22: 72 shapes removed, 98 added, 625.7 um2 changed within (830.5, 80.0) to (1019.5, 268.6)
    PASS eco_fill: front-end layers and placements unchanged; 10 metal or via layers changed

Every change lies in a window of 223 x 226 um around the three registers and the three groups. The check fails on ``tests/cases/eco_fill_moved.py``, one Activ fill square moved by 0.5 um (``make test-cases``).

.. image:: ../doc/images/eco_spares.png
   :width: 100%

The picture (``scripts/eco_picture.py`` on the release 1.1 GDS) marks the spare gates used in red and the registers that they feed in yellow; ``doc/images/eco_spares_detail.png`` shows the same area close up.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, folder
     - Verdict
     - Time
   * - ``make signoff-1.1 THREADS=8 SIGNOFF_RUN_ARGS=--record`` in the working tree, on the layout that ``make eco`` built there
     - 639ea87 but the spare and unknown-output checks
     - SIGNOFF OPEN, drc open on TM2.c alone (the row was added during the run); 29 passed; record wrote the rows of ``density_engine_eco1``. Two own checks failed as they then stood, and were mended in 639ea87: the spare check took the used spares for untied ones, and the unknown-output check expected the ID of revision 1
     - 1,770 s after the layout
   * - ``make signoff THREADS=8`` from a clean checkout, empty build folder (``release11``)
     - 639ea87
     - release 1.0: SIGNOFF OPEN, drc open on TM2.c alone, 28 passed, record passed; release 1.1: SIGNOFF OPEN, drc open on TM2.c alone, 29 passed (frozen, goals and record among them); every own check of both passed
     - 5,020 s in all: each release's flow and fill about 11 minutes (fill 607 s and 604 s), each sign-off run and its own checks 1,830 s and 1,835 s (the sign-off command 1,587 s and 1,603 s)
   * - ``signoff run signoff/density_engine_eco1.toml --release`` on the result of ``release11``
     - 639ea87
     - SIGNOFF FAIL, drc failed on TM2.c alone (pending rows do not hold at release); 29 passed, frozen, goals and record among them
     - 1,037 s (drc 1,032 s, without the extra rules)

The clean run rebuilt release 1.0 with the same final DEF and netlist as its release run (equal checksums), and the ECO gave the same plan and the same release 1.1 DEF as in the working tree. The sign-off of release 1.1 ended open on drc alone, with record passing against the rows recorded in the working tree::

    PASS  bench        16 of 16 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  frozen       8 of 8 items passed, 203 s
    PASS  gatesim      24 of 24 items passed, 401 s
    PASS  rtl          7 of 7 items passed, 586 s
    PASS  lvs          11 of 11 items passed, 777 s
    OPEN  drc          3 of 4 items passed, 1597 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1388.16, 871.29)
            in density_engine [open: tool: the density deck judges every layer of the kit, but TopMetal2 ...]
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN density_engine_eco1 (not signed off): 29 passed; open: drc; not applicable: lock, rebuilt, levels, faults

The other checks passed too (design, size, structure, antenna, placement, parasitics, corners, electrical, slack, grid, crossings, clocks, constrained, exceptions, sdc, macros, coverage, power, ir, routing, mutants). Lock is N/A in a clone without the locked limits; in the working tree at 639ea87 it passed for both configurations. The density figures of the same drc run are those of release 1.0 but Metal4 (47.17% against 47.18%) and Metal5 (50.50% against 50.51%). ``make signoff`` ends in failure on these verdicts, as it must.

Under the release bars the pending TM2.c row no longer keeps the verdict open, and the same single item fails, as for release 1.0::

    FAIL  drc          3 of 4 items passed, 1032 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1388.16, 871.29)
            in density_engine [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL density_engine_eco1 (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, levels, faults

Release 1.1 is therefore not signed off, for the same reason as release 1.0.

Equivalence
-----------

Three proofs hold the ECO's netlist to revision 2:

- The sign-off's equiv check compares the final netlist with ``files.synth``, the patched RTL as synthesized, register by register (6 of 6 items), and its rtl check with the patched RTL (7 of 7).
- The hand-off proof (``make check-views`` in the make of the release 1.1 layout) proves the final netlist equal to the patched RTL with the equivalence tool, in 12 s: EQUIVALENT, scan and test held low.
- The frozen check proves that nothing else changed: against the release 1.0 final DEF, pins, pin order, outline, placement, clock tree, base layers and the whole netlist are unchanged but for the five spares and the three registers' D pins, which ``[frozen]`` names with their reasons. Its figures are goals: 0 cells added, removed, resized and moved, and 14 nets rerouted against a bound of 14 that the plan gives.

Before and after
----------------

Release 1.0 is the run ``release`` of ``release_1_0.rst``; release 1.1 is ``release11``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, ``func``, slow / typical / fast
     - +0.986343 / +2.421499 / +3.078442 ns
     - +0.986343 / +2.421472 / +3.078417 ns
   * - Setup slack, ``shift``, slow / typical / fast
     - +7.184133 / +7.635048 / +7.883164 ns
     - +7.184129 / +7.635046 / +7.883163 ns
   * - Hold slack, ``func``, fast / typical / slow
     - +0.100382 / +0.184696 / +0.323482 ns
     - the same
   * - Hold slack, ``shift``, fast
     - +0.100382 ns
     - the same
   * - Recovery / removal, least
     - +2.0721 / +0.27306 ns
     - +2.0718 / +0.27306 ns
   * - Clock latency of ``clk``, slow
     - 1.57883 ns
     - 1.57888 ns
   * - Power, workload run, typical
     - 38.8592 mW
     - 38.8596 mW
   * - Static IR drop, VSS
     - 0.390%
     - 0.390%
   * - Wire length
     - 2,431,079 um
     - 2,432,371 um (+1,292 um, of it 740 um on Metal4)
   * - Vias
     - 286,913
     - 286,966
   * - Cells, cell area
     - 39,419 placed, 604,308 um2
     - the same cells in the same places
   * - Synthesized cells (the sign-off's figure, from ``files.synth``)
     - 30,602
     - 30,620 (the patched RTL's own synthesis, not laid out)
   * - Spares free
     - 360 cells, 0.91%
     - 355 cells, 0.90%

Every slack of release 1.0 stays non-negative, in both modes at every corner. The largest change of a worst slack is 0.03 ps.

Paths through the new gates
---------------------------

``flow/eco_paths.tcl`` reports the worst paths through each used gate on the ECO's extracted wires, in both modes at both corners. Setup in ``func`` at the slow corner::

    u_register_port.access_address[7] -> ... -> _42076_/Y -> spare_23_0/Y -> spare_23_2/Y -> held_rdata[0]/D   2.586 ns slack
    u_register_port.access_address[7] -> ... -> spare_31_2/Y -> spare_31_0/Y -> held_rdata[1]/D               2.746 ns slack
    u_register_port.access_address[7] -> ... -> spare_30_0/Y -> decay_period_write/D                       4.593 ns slack

The two gates of bit 0 add 0.26 ns to a path that arrives at 6.41 ns. The least hold slack through a new gate is +0.372 ns (``held_rdata[0]``), then +0.441 ns and +0.575 ns.

Project checks
--------------

Every own check passed on the release 1.1 layout in ``release11``::

    PASS  check-scan             2 s  check-scan: 0 failed
    PASS  check-x                3 s  check-x: 0 failed
    PASS  check-targets        106 s  check-targets: 0 failed
    PASS  check-views-layout    88 s  check-views-layout: 0 failed
    PASS  test-cases             9 s  test-cases: 0 failed
    PASS  check-eco             24 s  check-eco: 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Scan shift
     - 8 chains of 4,258 flops shifted through at 40 ns on the ECO's netlist
   * - Unknown outputs after reset
     - 5 control outputs known in 8,642 ``clk`` and 3,599 ``reg_clk`` samples, on the patched RTL and the ECO's netlist, with ID read at revision 2
   * - Clock tree, slow / typical / fast
     - insertion 1.600 / 1.047 / 0.727 ns, skew 0.434 / 0.294 / 0.206 ns over 4,186 sinks
   * - Decap
     - 2,959 cells, 5.98%, as in release 1.0
   * - Spares
     - 90 groups, 355 cells free (0.90% of 39,433), 5 gates used, 0 untied inputs, farthest flop 137.2 um
   * - Floorplan, TopMetal2
     - 0 misses; 0 shapes on layer 134
   * - Views
     - LEF: 216 signal pins, 6 taps per net; Liberty: 780 figures per corner, none beyond the tolerance; netlist: 0 differences from the one proved equal to the patched RTL
   * - GDS against release 1.0
     - every cell placement and every shape below the first metal unchanged, 10 metal and via layers changed in the ECO's window
   * - Bad inputs
     - the TopMetal2, fill, abstract, Liberty and netlist checks each failed on their case

Two checks were changed for the ECO, and each was seen to fail. The spare check now counts a gate whose inputs all left the tie net as used; it failed on the ECO's layout before the change (8 untied inputs), and it fails on a release 1.0 DEF with one input of ``spare_0_0`` cut. The unknown-output check now expects the ID of the revision that the RTL builds; it fails on the revision 2 RTL when told revision 1 (``ID reads 44450d02``).

Not run
-------

- A gate-level simulation of the revision 2 testbench on the ECO's netlist outside the sign-off: the sign-off's gatesim check runs the bench on the final netlist (24 of 24 items in ``release11``).
- The stricter antenna probe of release 1.0 was not repeated; the sign-off's antenna check passed on the ECO's layout.
- Dynamic IR drop and electromigration, the DRC extra rules and the SRAMs' insides, as in release 1.0.
