Release 3.2: spare registers, and revision 3 of the derivative by a metal-only ECO
==================================================================================

Release 3.2 puts a spare register into every spare group of both designs and then builds revision 3 of the
derivative, the single-shot trigger, as the derivative's first metal-only ECO (``eco1``) on its release 3.2 layout.
The RTL, bench, memories, clocks, outline, pins and taps of both main lines are those of release 3.1. The base's
hand-off moves from release 3.1 to release 3.2 with its pins, pin order, taps and release 1.1's abstract kept
(``lef_frozen`` passes in the release run), and the derivative's hand-off becomes the ECO's database.

Spare groups
------------

Each group was a NAND2, a NOR2 and an inverter on one tie-low cell. A group is now a NAND2 (``sg13g2_nand2_2``),
an inverter (``sg13g2_inv_2``) and a scan register with asynchronous reset (``sg13g2_sdfrbp_1``, 68.95 um2, both
output polarities), still on one tie-low cell. The register takes the NOR2's place, so a group has 8 tied inputs
(2 + 1 + 5), within the tie cell's fanout limit. Its data, scan data, scan enable and clock are tied low and its
reset is held active, so its output stays at 0, timing sees a constant clock pin, and it stands in no scan chain
until an ECO wires it. The route stage places the groups after the clock tree, so the tree builder never sees
them, and leaves the registers off ``dont_touch``.

Three checks had counted every cell with a scan data pin as a scan register. On the first release 3.2 layout the
floorplan and scan check failed "4419 of 4512 scan flops in exactly one chain" in the base, and the scan shift
bench "93 scan flops ... stand in no chain, such as spare_0_2". Both now list free spare registers apart (a
spare register whose every input sits on its group's tie net) and hold every other register with a scan data pin
to exactly one chain with ``scan_en`` on its enable. The spare check holds every group to one tie-low with at most
8 loads, a NAND2, an inverter and a register, each free (every input tied) or used (none tied). Each check has a
bad case in ``make test-cases`` (runs/own_checks.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 3.1
     - Base, release 3.2
     - Derivative, release 3.1
     - Derivative, release 3.2
   * - Groups and their cells
     - 93: NAND2, NOR2, inverter, tie-low
     - 93: NAND2, inverter, register, tie-low
     - 88: NAND2, NOR2, inverter, tie-low
     - 88: NAND2, inverter, register, tie-low
   * - Spare cells, share of the logic cells (0.8 to 1.5%)
     - 372, 1.05% of 35,553
     - 372, 1.04% of 35,616
     - 352, 0.96% of 36,555
     - 352, 0.96% of 36,583
   * - Spare area
     - 3,374.8 um2
     - 8,774.4 um2 (+5,399.6)
     - 3,193.3 um2
     - 8,302.7 um2 (+5,109.4)
   * - Tied inputs of a group, loads of its tie cell
     - 5
     - 8
     - 5
     - 8
   * - Farthest flop from a group (at most 150 um)
     - 131.2 um
     - 128.5 um
     - 126.9 um
     - 128.9 um
   * - Placed cells, standard-cell area
     - 35,539, 588,243.0 um2
     - 35,602, 594,288.6 um2
     - 36,541, 599,229.2 um2
     - 36,569, 604,538.1 um2
   * - Core utilization
     - 55.76%
     - 55.89%
     - 54.80%
     - 54.87%
   * - Free spare registers outside the chains
     - none
     - 93
     - none
     - 88

The spare area grows by 93 x (68.95 - 10.89) um2 in the base and 88 x that in the derivative, as the plan
computed. Beyond the spares, the route stage's repair added 63 cells (646.0 um2) in the base and 28 cells (199.5 um2) in the
derivative on the placement that the larger groups shifted. Utilization rises by 0.13 and 0.07 points, within the
plan's 0.5.

Both designs were rebuilt from scratch. Their synthesized netlists and every DEF through the clock tree stage are
equal to release 3.1's (``cmp``), so the change starts at the route stage.

The first release run
---------------------

The first ``make -j2 signoff`` of release 3.2 (commit 8442d5a) failed the base's DRC on one fault beside TM2.c::

    FAIL  drc          3 of 5 items passed, 1257 s
            fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um
            and the parallel run is more than 1.0 um is 0.22 um' at (1987.24, 615.97) in density_engine

The router had run a 35 um Metal1 wire along the top edge of bank 8's SRAM, 0.18 um from the macro's own wide
Metal1. The macro's LEF obstruction covers the whole SRAM on Metal1, and the router spaced the wire from it by the
narrow-wire rule. Release 3.1's layouts, with the same macro placement, passed M1.e in their release runs, so the
new placement of the spare groups had moved the route there. The route stage now draws a 0.3 um ring of Metal1
blockage around every SRAM (``macro_metal1_guard``). The run was stopped and started again on commit 5237ad3, and
the sign-off's DRC of the release run passed M1.e in all three configurations, with TM2.c the only rule item::

    OPEN  drc          3 of 4 items passed, 1392 s            (base)
    OPEN  drc          3 of 4 items passed, 1840 s            (derivative main line)
    OPEN  drc          3 of 4 items passed, 1827 s            (derivative eco1)

A private script that scanned routed Metal1 against the SRAM outlines was written for this fault and removed again
in release 3.3, since the sign-off's DRC checks M1.e on every run.

Revision 3 as a metal-only ECO
------------------------------

The change is CONTROL bit 1 ``single_shot``. With it set, the compare stage's raise of a trigger clears
trigger_enable at the same edge, and the register file's clock gate opens for that clear (review rows K1 and K2).
The patches in ``eco/`` change copies of the RTL (``control_registers``, ``mask_trigger`` and the wiring of
``density_engine``), the model, the bench, the specification and the design description, and the ECO's build
folder holds the patched copy. ID reads 0x44454D03.

The patched RTL was synthesized with the flow's own script (4,460 registers, one more than the main line), and
the plan was written by hand against the release 3.2 netlist as a table of connections, ``eco/plan.tsv``. The
release 1.1 mapping script could not make this change (review row K4) and was removed. The netlist gives every
net that the change needs:

.. list-table::
   :header-rows: 1

   * - Net
     - What it is
   * - ``_16745_``
     - the compare stage's raise, the D of ``stage8_hit`` (``and3`` of ``compare_violation``, trigger_enable and the
       once-per-spectrum term)
   * - ``_24204_``
     - the CONTROL write, the select of trigger_enable's multiplexer (``_49879_`` and ``_49881_``)
   * - ``_16784_``
     - the register file gate's enable before the change
   * - ``_17432_``, ``_17441_``
     - the decode of address 0x001 and the inverse decode of address 0x000
   * - ``_17449_``, ``_17435_``
     - bits 1 and 0 of the read value, ahead of ``held_rdata``'s multiplexers ``_43126_`` and ``_43112_``

The circuits use 9 spare NAND2, 5 spare inverters and one spare register from 9 groups, chosen for the least wire
over the nets that they join:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Rewired pins
   * - ``single_shot`` register, on a leaf of the register file's gated clock (``clknet_leaf_2__00889_``, 3 sinks
       before), the core reset leaf of trigger_enable (5 loads before), a ``scan_en`` leaf (4 loads before), in
       chain 1 between trigger_enable and ``ref_level[3]``
     - ``spare_40_2``
     - ``ref_level[3]``/SCD
   * - Hold multiplexer of ``single_shot`` on CONTROL writes
     - ``spare_34_1`` (inverter), ``spare_28_0``, ``spare_34_0``, ``spare_33_0``
     -
   * - The clear, ``single_shot & raise``, inverted
     - ``spare_52_0``
     -
   * - trigger_enable's hold input cleared
     - ``spare_45_0``, ``spare_45_1``
     - ``_49879_``/A, ``_49881_``/A1
   * - The gate's enable takes the clear
     - ``spare_51_1``, ``spare_51_0``
     - ``u_control_registers.u_clock_gate.u_cell``/GATE
   * - CONTROL read, bit 1
     - ``spare_46_0``, ``spare_40_1``, ``spare_40_0``
     - ``_43126_``/A1
   * - ID bit 0 (revision 3)
     - ``spare_39_1``, ``spare_39_0``
     - ``_43112_``/A1

``scripts/eco_plan.py`` holds the plan to the finished layout before the stage runs: every cell and net exists,
every spare pin taken still sits on its group's tie net, no pin is connected twice, and the new register's chain
place. It writes the stage's edits, the ECO's scan order (chain 1 grows from 624 to 625 registers) and the marks
of the picture. The stage (``flow/eco.tcl``) loads the main line's finished database, makes the 15 nets, moves the
pins, destroys the wires of the 36 nets that gained or lost a pin and routes them again by incremental global
routing and the detailed router, allowing no antenna diode or any other new cell. It took 7 s, the plan check 2 s, and the ECO's fill 987 s.

The ECO's sign-off (``signoff/density_engine_1k_eco1.toml``) includes the derivative's locked limits, runs every
check on the patched copy, and holds the layout to the main line's final DEF through ``[frozen]``:

::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
            (4473 of 4473 registers' next states proved equal to the synthesised netlist)
    PASS  frozen       8 of 8 items passed
            note: clock_tree: frozen.except allows 1 changes
            note: netlist: frozen.except allows 21 changes
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1751.04, 1098.09)
    PASS  goals        8 of 8 items passed
            (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 36 of at most 36)
    SIGNOFF OPEN density_engine_1k_eco1 (not signed off): 29 passed; open: drc

Against the derivative's main line of the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Main line
     - ECO ``eco1``
   * - Setup, ``func`` / ``shift``, slow
     - +0.242 / +7.421 ns (bank 9's read)
     - +0.242 / +7.421 ns (the same path)
   * - Hold, fast
     - +0.096 ns
     - +0.096 ns
   * - Core reset, recovery (``make classes-signoff``)
     - +1.914 / +3.235 ns
     - +1.910 / +3.232 ns
   * - Paths through the spares, flow's timer, both corners and modes
     -
     - setup at least +2.611 ns, hold at least +0.299 ns (``eco_paths.rpt``)
   * - ``clk`` sinks, insertion and skew, slow
     - 4,387, 1.985 / 0.363 ns
     - 4,388, 1.985 / 0.363 ns
   * - SRAM clock leads, slow
     - 0.190 to 0.210 ns
     - 0.190 to 0.210 ns
   * - Power on the peak run's drawing span, typical
     - 180.89 mW
     - 180.89 mW
   * - Static drop ``VDD`` / ``VSS``
     - 0.958% / 0.931%
     - 0.958% / 0.931%
   * - EM, worst ratio
     - 0.800
     - 0.800
   * - Spare cells free
     - 352 (0.96%)
     - 337 (0.92%), 79 groups untouched
   * - Scan registers and chain 1
     - 4,459, chain 1 of 624
     - 4,460, chain 1 of 625 by the ECO's own order, shifted in 657 edges
   * - Bench, simulation time
     - 12 entries, 27.8 s
     - 12 entries with ``single_shot``, 29.1 s
   * - Coverage, mutants
     - 741 of 741 lines, 300 of 302 branches; 29 of 30 and 18 of 20
     - 745 of 745 lines, 301 of 303 branches; 29 of 30 and 18 of 20

The new sink sits on a leaf that had three, so insertion and skew do not move at the third decimal, and no SRAM
lead moves. The paths through the spares keep at least 2.6 ns of setup: the longest runs from the core reset synchronizer through
``spare_51_1`` and ``spare_51_0``, 370 um east of the gate, into the register file gate's enable. The tightest
hold, +0.299 ns, is ``single_shot``'s scan output into ``ref_level[3]``. ``checks/eco_fill.py`` finds every cell
placement and every shape below Metal1 unchanged, and fill and wires moved only in a window from x = 530 um to
1,737 um along the register file, where the rerouted nets run (``runs/data/release_3_2/eco_fill.txt``)::

    eco_fill: Metal3 30/22: 298 shapes removed, 261 added, 2469.0 um2 changed within (1010.4, 94.8) to (1734.5, 279.5)
    eco_fill: Metal5 67/22: 434 shapes removed, 117 added, 1789.1 um2 changed within (533.6, 75.5) to (1734.4, 270.6)
    PASS eco_fill: front-end layers and placements unchanged; 12 metal or via layers changed

The project's checks of the ECO all pass: scan (8 chains of 4,460 registers shifted by the ECO's order), unknown
outputs after reset (revision 3), the clock, decap, spare, floorplan, TopMetal2 and EM checks, tie nets, views
(held to the ECO's layout), the SRAM access count and the GDS check above.

.. image:: ../doc/images/eco_spares_1k.png
   :width: 100%

The picture (``scripts/eco_picture.py`` on the ECO's GDS) marks the spares used in red and the cells whose pins
moved in yellow; ``doc/images/eco_spares_1k_detail.png`` shows the area close up.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Result
   * - Both designs from scratch with spare registers, ``make DESIGN=... backend`` and the project's checks
     - the route stage and checks of 44454a5, in a worktree
     - every DEF through the clock tree stage equal to release 3.1's (``cmp``); the spare, floorplan, scan, tie and
       EM checks pass, after the floorplan and scan check and the scan shift bench had failed on the free
       registers as they stood; sign-off subsets (structure, equivalence, timing, routing, LVS) pass on both
   * - The ECO on that derivative layout, ``make signoff-eco`` in a worktree
     - 866e672 to d98ff85
     - frozen, goals (36 nets), equivalence, timing, LVS, routing pass; the first runs showed the ECO's make taking
       the committed bench and revision 2 for its own checks, mended in d98ff85
   * - ``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record``, clean clone, empty ``HOME``
     - 8442d5a
     - base SIGNOFF FAIL on drc, M1.e at one place beside TM2.c; stopped with the derivative in its drc
   * - ``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record``, clean clone, empty ``HOME`` (``release 3.2``)
     - 5237ad3
     - base and derivative main line SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; the ECO SIGNOFF OPEN on drc
       (TM2.c) alone, 29 passed; every project check passes in all three; 108 minutes; recorded as a5d368f
   * - ``make classes-signoff`` on each main line, ``make eco-target ECO_TARGET=classes-signoff`` on the ECO
     - that build, 5237ad3 and 6d26299
     - core reset +1.568 ns (base), +1.914 ns (derivative), +1.910 ns (ECO)
   * - ``signoff run signoff/NAME.toml --release`` on that build, with the figures that a5d368f records
     - 5237ad3
     - base SIGNOFF FAIL on TM2.c alone, 29 passed, goals 5 of 5 and record 24 of 24 (1,237 s); derivative the same
       with goals 3 of 3 (1,472 s); ECO SIGNOFF FAIL on TM2.c alone, 30 passed, frozen, goals 8 of 8 and record 24 of 24 (1,798 s)
   * - The decay sweep, ``make power-window-other`` and ``make tap-currents`` on both layouts
     - 7b760d5's flow, final DEFs equal to the release build's
     - base 144.48 mW, drop 0.661% / 0.712%; derivative 170.78 mW, 0.916% / 0.888%; below the drawing span's on both
       rails in both designs (the integration notes)
   * - ``.ci/run`` on a clean clone, empty ``HOME``, beside the ECO's sign-off
     - 5d7ca23, the last commit that changes more than documents and run data
     - ``ci: 13 passed, 0 failed`` in 890 s (base 884 s, derivative 733 s with the ECO's function checks, 308 s of
       it)
   * - ``.ci/run`` on a clean clone, empty ``HOME``, on a quiet machine
     - 90c606a, the release record's commit
     - ``ci: 13 passed, 0 failed`` in 966 s (base 960 s, derivative 718 s with the ECO's function checks, 342 s of
       it), within CI's 20 minutes with the ECO's coverage and mutants

What failed, and what was not run
---------------------------------

- The first release run failed on M1.e, a fault that the router's own checker and the route stage's checks did not
  see. The sign-off's DRC found it, and finds that kind on every run.
- The ECO's plan was written by hand against the release 3.2 netlist. It names synthesized nets (``_16745_`` and the
  like) and the clock, reset and scan leaves of this layout, so a new main-line layout needs the plan checked again,
  which ``scripts/eco_plan.py`` does before the stage and the equivalence and frozen checks after it.
- The bench's single-shot cases learn the access edge at the ports, and read "after the write" as exact to the edge
  (the verification notes, Revision 3). ``rst_n`` between a raise and its ``trig_hit`` and ``rst_n`` cutting a
  CONTROL write were not driven.
- The decay sweep was measured on the main lines, not on the ECO's layout, whose drawing-span power and drop equal
  the main line's.
- The sign-off's ``rtl`` check passes in all three, but is not a full proof for a few compare points of the
  magnitude unit's multipliers, which it checks on random cycles::

    note: not a full proof: 52 of 17225 compare points rest on 20000 random cycles (u_magnitude.i_cross[10], ...)
    note: not a full proof: 51 of 17371 compare points rest on 20000 random cycles (u_engine.u_magnitude.i_cross[10], ...)
    note: not a full proof: 52 of 17374 compare points rest on 20000 random cycles (u_engine.u_magnitude.i_cross[10], ...)

  (base, derivative main line and ECO, from each configuration's ``signoff_run.log`` of the release run).
- Not run: TM2.c at the chip level, dynamic IR, the stricter antenna deck, the bench in the four-state simulator, a
  second clean rebuild at the record commit.
