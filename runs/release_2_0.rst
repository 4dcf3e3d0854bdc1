Release 2.0
===========

Release 2.0 of ``density_engine`` is the 135 MHz grade: revision 2 of the function, as in release 1.1, with ``clk`` at 7.407 ns, in the same outline, with the same pins and the same 14 SRAMs. Its commit is c1c69ac; later commits change documentation and the reason text of the pending TM2.c row only. This record gives the source change, the path classes at the first synthesis and placement at 7.407 ns and what fixed each, the SRAM clock lead, the power of the SRAMs, the pins, the runs of the sign-off command and of the project's checks, and what was not run.

Sources
-------

Release 1.1's patches were applied once to ``rtl/``, ``model/``, ``tb/`` and ``design.json`` and committed as the main line (4b59c60). The testbench then equals the locked copy byte for byte, and the design description's ``clk`` is 7.407 ns, from which the sign-off's bench, the gate-level runs and the power workload take their period. The constraints put ``clk`` at 7.407 ns with 250 ps of setup and 50 ps of hold uncertainty and 5% OCV, keep the port budgets in ns (FFT 3.3, readout 3.8, trigger 4.2, register port 8 of its 20 ns) counted from the mean clock arrival, give the test ports a quarter of each clock's period (1.852 ns on ``clk``) and bound the crossings and the reset pins' paths at 7.407 ns. ``shift`` stays at 40 ns. The ``eco/`` patches and the release 1.1 build left the main line; the ECO stage stays in the flow, given its patches and configuration on the command line (``make eco ECO_PATCHES=... ECO_CONFIG=...``).

Releases 1.0 and 1.1 are rebuilt from their own commits, which hold their whole flow. A clean clone of 639ea87 still passes its ``make ci`` on this machine with an empty ``HOME`` and no locked limits beside it (lock is then N/A)::

    ==== TIMES ====
    ...
    ci: 7 passed, 0 failed
    real    4m21.210s

Path classes at 7.407 ns
------------------------

``make classes`` (``flow/report_classes.tcl``) writes the worst setup path of each class in ``func`` at the slow corner. At the first synthesis and placement of revision 2 at 7.407 ns (8a425db), before the flow's timing repair, one class failed::

    placement estimates, ideal clocks, func, slow
    class                   slack  arrival  cells  path
    bank read               0.061    6.761      1  g_bank[5].u_bank.u_sram.u_macro/A_DOUT[48] -> g_bank[5].u_bank.bank_read_data[48]
    update loop            -0.357    7.129     28  g_bank[12].u_bank.bank_read_data[49] -> g_bank[12].u_bank.forward_data[63]
    magnitude               0.205    6.603     37  u_magnitude.level[1] -> u_magnitude.scaled_low[15]
    ports out               0.818    2.139      3  u_mask_trigger.trig_bin[7] -> trig_bin[7]

The repair then met the update loop by sizing and buffering, and after routing every class passed on extracted wires, but with thin margins on the two classes that the plan names: the bank read kept +0.156 ns and the update loop +0.359 ns through 34 cells. Each class was then fixed at its cause.

.. list-table::
   :header-rows: 1

   * - Class
     - First layout, before repair
     - First layout, routed
     - Release 2.0, before repair
     - Release 2.0, routed
     - Fix
   * - Bank read
     - +0.061
     - +0.156
     - +0.061
     - +0.220
     - SRAM clock lead of 0.20 ns on each bank (below)
   * - Update loop
     - -0.357 (28 cells)
     - +0.359 (34 cells)
     - +0.011 (33 cells)
     - +0.502 (37 cells)
     - one register copy of the decay exponent per lane (RTL)
   * - Magnitude
     - +0.205
     - +0.229
     - +0.118
     - +0.259
     - none needed
   * - Readout
     - +1.003
     - +0.873
     - +0.872
     - +1.139
     - none needed; no stage added, so the credit count is unchanged
   * - Mask read and compare
     - +1.149
     - +1.312
     - +1.185
     - +1.233
     - SRAM clock lead as for the banks
   * - Rasterizer fan-out
     - +1.232
     - +1.052
     - +0.920
     - +1.380
     - none needed
   * - Ports out
     - +0.818
     - +1.256
     - +0.864
     - +1.295
     - none needed
   * - Gather
     - +3.004
     - +2.869
     - +3.528
     - +3.270
     - none needed
   * - Reset recovery
     - +1.572
     - +3.576
     - +1.710
     - +2.951
     - none needed

Figures are slacks in ns at the slow corner in ``func``: before repair at scan stitching (placement estimates, ideal clocks), routed on extracted wires with propagated clocks. The first layout is 8a425db, release 2.0 is the layout of c1c69ac (``build/density_engine/reports/*_classes.rpt``). At detailed placement of release 2.0 the update loop read -0.021 ns on estimates with ideal clocks, and the repair after the clock tree met it.

Update loop
~~~~~~~~~~~

The loop's worst path before repair ran from the read-data register through the decay exponent's select to the forward register. The exponent (``request_shift``, 4 bits) selected the shifter and remainder mask of all four lanes, 64 bits each, and placement buffered it out at the head of the path. Each lane now loads its own copy from ``slot_shift``, exactly as the single register was loaded (a82229e, 9bb0108); synthesis keeps equal registers apart, so the netlist holds 208 copies. Synthesis gives 31,636 cells in place of 30,798, and 156 more scan flops.

- Loop before repair: -0.357 ns to +0.243 ns, and after routing +0.359 to +0.728 ns, on the layout of that commit. On release 2.0's layout, whose pins are fixed and whose placement therefore differs, the loop keeps +0.011 ns before repair and +0.502 ns after routing.
- A parallel-prefix (Kogge-Stone) borrow for the decay subtract was tried and left out. Written plainly, synthesis rebuilt it as a rippled borrow, and after routing it gave +0.702 ns with the lane copies, no gain. With keep attributes on its group terms it held (+0.985 ns before repair), but cost about 6,000 cells for +0.07 ns after routing, where the hit path's forward select then limited the loop.
- Function: the locked bench's 12 runs pass, coverage 717 of 717 lines and 311 of 312 branches, mutants 28 of 30 and 18 of 20 with the same four survivors, and the placed netlist is proved equivalent to the RTL.
- An engineer who wrote none of it read the change against the specification and the rest of the RTL, and found no functional fault (design review, row G5). Of the minor findings, the keep attribute that the first version carried was dropped (311 cells), and the bank read margin that it lost on the old SRAM clock aim came back with the lead below.

SRAM clock lead
~~~~~~~~~~~~~~~

The release 1.0 tree aimed each SRAM clock 0.15 ns before the mean of the flops within 400 um, on placement estimates. On the first 135 MHz layout that left the banks' SRAMs 0.114 to 0.164 ns ahead of their own earliest read-data register and the mask SRAM 0.304 ns ahead. The clock tree stage now aims each SRAM clock 0.20 ns ahead of the earliest register that its own DOUT pins feed, with a leaf of one or two buffers or two inverters on a net of its own clock's tree, and the finishing stage measures every lead on extracted wires at the slow corner, resizes or rebuilds the leaves that are off by more than 0.01 ns, routes them again and stops if any lead is more than 0.03 ns off (bdeebff, 090e211). The clock check (``make check-targets``, ``make check-clocks``) reports the lead of every SRAM at three corners and fails outside 0.17 to 0.23 ns at the slow corner; it fails on ``tests/cases/sram_clock_early.tcl``, which clocks bank 5's SRAM from the top of its bank's tree (``make test-cases``).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead, slow (ns)
     - Read slack, slow (ns)
   * - bank 0
     - 0.208
     - +0.227
   * - bank 1
     - 0.217
     - +0.230
   * - bank 2
     - 0.198
     - +0.246
   * - bank 3
     - 0.209
     - +0.252
   * - bank 4
     - 0.213
     - +0.220
   * - bank 5
     - 0.207
     - +0.258
   * - bank 6
     - 0.206
     - +0.256
   * - bank 7
     - 0.205
     - +0.246
   * - bank 8
     - 0.208
     - +0.230
   * - bank 9
     - 0.210
     - +0.257
   * - bank 10
     - 0.208
     - +0.255
   * - bank 11
     - 0.212
     - +0.226
   * - bank 12
     - 0.202
     - +0.222
   * - mask
     - 0.190
     - +1.233 (mask read class)

Leads are the clock check's on the final layout; read slacks are the class report's worst read path of each bank. At the typical corner the leads are 0.115 to 0.139 ns and at the fast corner 0.079 to 0.097 ns, which the check reports only.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

- Pins. The flow placed pins by edge regions, so the new netlist moved 203 port shapes from release 1.1's abstract, and scan stitching then moved 15 scan ports above the ends of their chains. The floorplan now places every signal pin at its shape in ``flow/abstract_1_1.txt``, release 1.1's abstract, and the scan ports stay there (d9ce9b5, 7587805).
- SRAM pin edges. With the pins fixed, global routing overflowed one gcell edge by one track at the pin edge of bank 6's SRAM, (1,570, 1,274) um, capacity 3 under a supply strap's via stack. Earlier layouts at 135 MHz had met the same at banks 6 and 10. Each SRAM pin is a Metal2 shape that a wire reaches on a vertical Metal2 track, and the flat 65% reserve of Metal2 starved that row. A strip 10 um beyond each SRAM's pins keeps a 30% reserve. On the same placement the route without the strip overflowed the same edge, and with it routed clean (7587805).

Abstract
~~~~~~~~

``checks/lef_frozen.py`` holds the hand-off LEF to release 1.1's abstract: size, each pin with its direction, use and port shapes, and the obstructions. On release 2.0's LEF (``make check-views``)::

    PASS lef_frozen: size, 218 pins and 234 port and obstruction shapes equal the reference

It fails on a LEF with ``fft_valid`` one track off (``make check-views-cases``). Antenna figures of the pins are left out of the comparison, since they follow the routing.

Power of the SRAMs
------------------

The sign-off's power weighs each condition of an SRAM's access energy by the product of its pins' duties, taken as independent; the wrappers derive ``A_WEN`` and ``A_REN`` from one enable on gated bank clocks, so the workload run found 20.82 of 70.92 mW of SRAM power (SRAM access energy record, ``power_macros.rst``). The configuration adds each bank macro's missing share with ``macro_mw``, and ``make macro-power`` counts every access of the workload in the simulator and fails when the sign-off's macro power is more than 2% off the count. The sign-off now judges power and static drop on the workload's busiest 1,024 cycles, the decay sweep with every bank full, where the specification's drop limit is stated. At the first 135 MHz layout that span drew 156.65 mW with 0.71% and 0.79% of drop, and the whole workload averaged 94.20 mW. No straps were added over the banks. Release 1.1's figures of 38.86 mW and 0.35% / 0.39% left out the same energy; corrected, they are about 83 mW on the workload and 139 mW at peak, with about 0.66% / 0.73% of drop at peak, all scaled from this layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, folder
     - Verdict
     - Time
   * - ``make signoff THREADS=8`` in the working tree on the first 135 MHz layout, SRAM clocks on release 1.0's aim
     - 8a425db
     - SIGNOFF FAIL on drc (TM2.c) and record (the figures of 120 MHz); 28 passed, timing among them with +0.157 ns of setup and +0.110 ns of hold; 44.10 mW. The project's checks did not complete, since the working tree moved during the run
     - 1,584 s for the sign-off command
   * - ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` in the working tree, on the layout whose scan stitching still moved 15 scan ports
     - 45d4e04
     - SIGNOFF OPEN on drc (TM2.c), 28 passed; check-views failed on lef_frozen (15 scan port shapes), which 7587805 mended
     - 1,423 s for the sign-off command
   * - ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` in the working tree on the release layout
     - 7587805
     - SIGNOFF OPEN on drc (TM2.c) alone, 28 passed, record wrote the rows of ``density_engine``; every project check passed
     - 1,249 s for the sign-off command
   * - ``make signoff THREADS=8`` from a clean checkout, empty build folder, empty ``HOME`` (``release 2.0``)
     - c1c69ac
     - SIGNOFF OPEN on drc (TM2.c) alone, 28 passed, record among them (20 of 20); every project check passed
     - 39 min 25 s in all, the sign-off command 1,435 s
   * - ``signoff run signoff/density_engine.toml --release`` on the result of ``release 2.0``
     - c1c69ac
     - SIGNOFF FAIL on drc alone, rule TM2.c (pending rows do not hold under the release bars); 28 passed, record among them, with the same figures
     - 17 min 7 s (drc 1,024 s)

Sign-off command
~~~~~~~~~~~~~~~~

The clean run rebuilt the layout of the working tree's run exactly: the synthesized netlist, the final DEF and the final netlist have the same checksums, and the 99 figures of the two reports are equal but the simulator's run time. Lock printed N/A, since a clone has no locked limits beside it, and passed in the working tree at the same commit (``signoff run ... --only lock``). From the clean run::

    PASS  bench        16 of 16 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        42 of 42 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 260 s
    PASS  power        4 of 4 items passed, 413 s
    PASS  ir           2 of 2 items passed, 481 s
    PASS  gatesim      24 of 24 items passed, 498 s
    PASS  lvs          11 of 11 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 677 s
    OPEN  drc          3 of 4 items passed, 1432 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1388.16, 871.29) in density_engine [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN density_engine (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

The other checks passed as well (design, size, structure, crossings, placement, grid, antenna, coverage, parasitics, electrical, corners, macros, constrained, exceptions, sdc, routing, rtl, goals). Worst paths of the slack check:

- setup ``func`` slow: +0.229 ns, ``g_bank[12]`` SRAM ``A_DOUT[0]`` to its read-data register; typical +1.975 ns (``bmp_ready`` into the readout FIFO count), fast +2.370 ns (``trig_bin[2]`` to its pin).
- setup ``shift`` slow: +6.281 ns, ``held_wdata[13]`` to ``access_write_data[13]``, a register-port crossing under its 7.407 ns bound.
- hold fast: +0.095 ns, a readout FIFO register into the scan input of ``g_bank[4]``'s read-data register; typical +0.184 ns into ``g_bank[7]``'s ``A_ADDR[4]``.
- recovery +2.866 ns and removal +0.251 ns; static drop 0.736% (8.83 mV) on ``VDD`` and 0.845% (10.1 mV) on ``VSS`` at 159.06 mW.

Density figures of the drc run: Activ 37.08%, GatPoly 19.04%, Metal1 to Metal5 43.64%, 38.52%, 40.62%, 47.14% and 51.37%, TopMetal1 39.66%, TopMetal2 0.00%. The pending row's text quoted release 1.0's figures during this run and was brought to these afterwards.

Project checks
~~~~~~~~~~~~~~

Every project check of the clean run passed::

    PASS  clock_tree_slow  PASS clk slow: 4342 sinks (14 macro), insertion 1.591 ns ..., skew 0.346 ns (limits 3.0, 0.6)
    PASS  clock_tree_typ   PASS clk typ: 4342 sinks (14 macro), insertion 1.047 ns ..., skew 0.233 ns
    PASS  clock_tree_fast  PASS clk fast: 4342 sinks (14 macro), insertion 0.729 ns ..., skew 0.168 ns
    PASS  decap            PASS decap: 3080 cells, 37094 um2, 5.98% of 620238 um2 of standard cells (least 5%)
    PASS  spares           PASS spares: farthest of 4414 flops 135.2 um from a group, at most 150 um
    PASS  topmetal2        PASS topmetal2: 0 shapes on layer 134, every datatype, in density_engine and the 361 cells below it
    PASS  lef_frozen       PASS lef_frozen: size, 218 pins and 234 port and obstruction shapes equal the reference
    PASS  views_timing     780 figures at each of slow, typ and fast, 0 beyond the tolerance or missing
    PASS  macro_power      macro_power: 14 macros, 130.559 mW counted over the window
    PASS  scan_shift       SCAN SHIFT PASS: 8 chains, 651 edges at 40 ns
    PASS  x_netlist        X AFTER RESET PASS: 5 control outputs known in 8664 clk and 3207 reg_clk samples
    PASS  test-cases       topmetal2, eco_fill, clock_tree and macro_power each fail on their bad inputs

The routing stage placed 94 spare groups, 376 cells (0.96% of the logic cells), and the layout holds 3,080 decap cells. The scan chains hold 618 or 619 flops on ``clk`` and 86 on ``reg_clk``.

.. image:: ../doc/images/layout.png
   :width: 100%

The picture is ``flow/picture.tcl`` on the routed design of the clean run.

Not run
-------

- Dynamic IR drop and electromigration; tap currents are from the static analysis only.
- The DRC's extra rules and the stricter antenna deck; the inside of the SRAMs (black boxes to DRC and LVS).
- A workload that fills every slot of every frame with bins (about 170 mW by estimate) was not simulated.
- Release 1.1's own database was not measured again for power; its corrected figures are scaled.
