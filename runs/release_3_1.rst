Release 3.1: supply electromigration and the derivative's reset tree
====================================================================

Release 3.1 analyses the electromigration of both designs' supply grids for the first time, and cleans the
derivative's core reset tree. The function, RTL, testbench, memories, clocks, outline, pins and taps are those of
release 3.0. Both grids failed the new check, so both got wider SRAM Metal5 straps in a band about the tap line,
and the base's hand-off moves from release 2.2 to this release with its pins, taps and release 1.1's abstract
kept.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Result
   * - ``checks/em.py`` on release 3.0's record run (its final DEF and the sign-off's ``ir/`` and ``report.json``)
     - 19c0257's build, check of 0b86f4e
     - base FAIL at 1.088, one SRAM Metal5 strap segment beside tap 2; derivative FAIL at 1.397, 20 SRAM Metal5
       strap segments beside taps 0, 2 and 3 (runs/data/release_3_1/em_3_0*.txt)
   * - Grid variants spliced into release 3.0's final DEFs (``scripts/splice_grid.py``), each through
       ``signoff run --only ir`` and the EM check
     - the power grid stage of 758874d with the settings of the table below
     - the base passes at 5 and 6 um straps; the derivative's straps pass only from 6 um (table below)
   * - The derivative's clock tree stage with the cluster span, routed and finished, whole sign-off run
     - ca421ff on release 3.0's placement
     - SIGNOFF OPEN on TM2.c alone, 28 passed; recovery from the core reset +3.19 ns, worst reset-started
       endpoint +2.46 ns, worst ``func`` path bank 6's read +0.239 ns; its checks ran in a worktree without the
       EM check, so ``check-targets`` stopped there
   * - The base's clock tree stage of ca421ff on release 3.0's placement
     - ca421ff
     - ``9_cts.def`` equal to release 3.0's (``cmp``)
   * - ``make mutant-trace`` and ``make mutant-trace-case``, base
     - c71b0c5
     - mutant 7: outputs the same in 12 of 12 runs, SRAM accesses in 11 (extra mask reads in the bist run);
       mutant 11: outputs and SRAM accesses the same in 12 of 12; the caught mutant 0 changes ``reg_rdata``
   * - Both designs with 6 um straps over every bank, floorplan to finish stage
     - 31e3c88
     - no global-route overflow in either; the base's abstract passes ``checks/lef_frozen.py``; flow setup and hold
       +0.210 / +0.071 ns (base) and +0.237 / +0.117 ns (derivative)
   * - ``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record`` in a clean clone, stopped once both sign-off runs
       had failed
     - 31e3c88
     - both SIGNOFF FAIL on routing and antenna: the router left TopMetal1 spacing faults over the banks (9 in the
       base, 4 in the derivative, "more nets than tracks"), so the antenna jumpers that follow a clean detailed
       route were not inserted (140 antenna nets in the base); the base's drc also failed TM1.b at 18 of the same
       places
   * - 6 um straps only within 60 um of the tap line, spliced into release 3.0's final DEFs, ``signoff run --only
       ir`` and the EM check; both designs floorplan to finish stage
     - 65cc922
     - EM 0.579 (base) and 0.800 (derivative); drop 0.69 / 0.74% and 0.97 / 0.93%; detailed route 0 violations
       and 0 antenna nets in both, with 114 and 93 jumpers; flow setup and hold +0.220 / +0.071 ns (base) and
       +0.243 / +0.114 ns (derivative)
   * - ``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record``, clean clone, empty ``HOME`` (``release 3.1``)
     - 65cc922
     - both designs SIGNOFF OPEN on drc (TM2.c) alone, 28 passed; every project check passes, EM among them (base
       0.579, derivative 0.800); the figures recorded as 2d5c3ad; 57 min for both; bench, coverage and mutants as in
       release 3.0, with 27.7 s of simulation for the derivative's entries and 19.9 s for the base's
   * - ``make classes-signoff`` and ``make reset-tree`` on that build
     - 2d5c3ad
     - derivative: core reset +1.635 ns, recovery +3.042 ns, bank reads +0.239 to +0.269 ns; 130 tree cells and
       54 repair buffers, at most 11 on one path; base: core reset +1.591 ns, recovery +2.748 ns
   * - ``signoff run signoff/NAME.toml --release`` for both, side by side, on that build
     - 2d5c3ad
     - base SIGNOFF FAIL on TM2.c alone, 29 passed with goals and record 24 of 24 (23 min); derivative SIGNOFF
       FAIL on TM2.c alone, 29 passed with goals (its outline among them) and record 24 of 24 (31 min)
       (runs/data/release_3_1/release_verdicts.txt)
   * - ``.ci/run`` on a clean clone, empty ``HOME``, beside the release runs
     - dcda74b
     - ``ci: 12 passed, 0 failed`` in 967 s: base 965 s (bad-input cases 541 s, the EM check's two cases and the
       mutant comparison's case among them), derivative 422 s

Electromigration
----------------

The kit's technology LEF gives average DC limits (``DCCURRENTDENSITY AVERAGE``): 1 mA/um on Metal1, 2 mA/um on
Metal2 to Metal5, 15 mA/um on TopMetal1, 0.4 mA a cut on Via1 to Via4 and 1.4 mA a cut on TopVia1. The kit's
process specification gives the same figures in section 2.15, "Maximum Current Densities (11 years @105°C)", and
its Attachment A.v says they were "estimated to reach less than 0.01% failure in 11years of operation at 105°C".
It gives no activation energy and no rule for other temperatures. The block's specification gives no mission
profile, so we judge at its hottest corner, 125 C, and derate by Black's equation with n = 2 and the more severe
activation energy of 0.9 eV (0.7 eV gives 0.583):

    factor = exp(-(Ea / 2k) (1/398.15 K - 1/378.15 K)) = 0.500

The check (``checks/em.py``, ``make check-em`` and a step of ``make check-targets``) reads the sign-off run's
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, which hold the current of every resistor of the solver's mesh at
the peak window's power with the SRAM access energy (``macro_mw``), scales them by 1.25, and matches each row to the
final DEF. A segment takes the width of the widest DEF shape of its net and layer that holds it whole, a via row the
cut count of the DEF via of its net at that place. The solver's mesh also links cell pins to the rails, and such a
link is held to the rail within 2 um of both of its ends. The check fails on any ratio above 1.0, on a file or row
that it cannot read, on a row that it cannot match, and on a sum of the currents that leave the taps more than 1%
off the run's ``power_mw`` / 1.2 V. Both of its bad inputs in ``make test-cases`` fail as they must, on a strap over
its limit and on a tap sum that misses the power.

The solver joins each SRAM's supply pins at one node at the middle of the pin's height, with no resistance. The
current that it gives a pin's Metal4 segments therefore runs along the pin to that node and through the macro to
other pins, by a path that the macro does not have: inside it, each pin meets its own supply network along its
length. The pins are the macro's own metal, which its maker signs with the rest of it. The check lists them apart
with their worst ratio and does not hold them. The Via4 arrays onto them and the Metal4 pads of those vias are ours
and are held.

The first reading, on release 3.0's layouts, at 1.25 times peak and 125 C:

.. list-table::
   :header-rows: 1

   * - Element
     - Base: ratio, place
     - Derivative: ratio, place
   * - SRAM Metal5 strap, 3 um
     - **1.088**, ``VDD`` beside tap 2 over bank 5 (1,148.50, 870.88), 3.26 mA
     - **1.397**, ``VSS`` beside tap 0 over bank 1 (299.23, 1,099.12), 4.19 mA; 20 segments over 1.0
   * - TopVia1, strap to SRAM strap (18 cuts)
     - 0.492, tap 5 over bank 9
     - 0.718, tap 0 over bank 1, 9.04 mA
   * - TopMetal1 strap, 6 um
     - 0.453, ``VSS`` tap 5
     - 0.686, ``VDD`` tap 0, 30.85 mA
   * - Metal1 rail, 0.44 um
     - 0.572
     - 0.795
   * - Via1 to Via4 rail stack (2 cuts)
     - 0.418
     - 0.383
   * - Via4 onto SRAM Metal4 pins
     - 0.231
     - 0.321
   * - Metal5 tap line, 12 um
     - 0.007
     - 0.258
   * - Metal5 ring, 5 um
     - 0.109
     - 0.198
   * - SRAM Metal4 pin segments (listed, not held)
     - 0.592
     - 1.487, ``VSS`` over bank 5, at the pin's middle node

The taps' currents summed to the run's power within 0.01% on both nets of both designs.

Every element over its limit lay within 15 um of a tap over a bank. A tap's current goes down its TopMetal1 strap,
through the TopVia1 array where the strap crosses an SRAM Metal5 strap of its net, and sideways along that strap;
the strap next to the tap carries the most. More TopMetal1 straps do not spread it, because the crowding is at the
tap's own crossings, and more cuts at a crossing would pull more current into the same strap. We tried the widths
and pitches below on release 3.0's layouts, with the grid of each spliced into the final DEF and taken through the
sign-off's IR check:

.. list-table::
   :header-rows: 1

   * - SRAM Metal5 straps
     - Base: worst held
     - Base: drop ``VDD`` / ``VSS``
     - Derivative: worst held
     - Derivative: SRAM pin, listed
     - Derivative: drop ``VDD`` / ``VSS``
   * - 3 um at 20 um (release 3.0)
     - 1.088
     - 0.705 / 0.766%
     - 1.397
     - 1.487
     - 1.00 / 0.97%
   * - 5 um at 20 um
     - 0.686
     - 0.66 / 0.72%
     - 1.078 (4 strap segments over)
     - 1.101
     - 0.93 / 0.93%
   * - 6 um at 20 um
     - 0.645
     - 0.65 / 0.71%
     - 0.951
     - 1.064
     - 0.90 / 0.91%
   * - 8 um at 20 um
     - not run
     - not run
     - 0.727 (a TopMetal1 strap; straps 0.701)
     - 1.357
     - 0.90 / 0.85%
   * - 4 um at 10 um
     - not run
     - not run
     - 0.821
     - 1.123
     - 0.83 / 0.84%
   * - 6 um at 20 um, eight TopMetal1 pairs a sixth of the die
     - not run
     - not run
     - 0.949
     - 1.068
     - 0.62 / 0.63%
   * - 3 um at 20 um, 6 um within 60 um of the tap line (release 3.1)
     - 0.579
     - 0.69 / 0.74%
     - 0.800
     - 1.152
     - 0.97 / 0.93%

The variants keep release 3.0's placement and routing and its sign-off power, so they judge the grid alone. The
logs of the 6 um runs are runs/data/release_3_1/em_grid6_on_3_0*.txt, those of the band em_band_on_3_0*.txt.

Straps of 8 um, or 4 um at a 10 um pitch, would hold the derivative's straps better, but with the fill between them
they bring Metal5 over a bank to about 80%, over the kit's 75% in an 800 um window (MFil.k). Straps of 6 um over
every bank passed the check in both designs and routed globally without overflow, but the first release run failed
detailed routing: TopMetal1 spacing faults over the banks, where a signal that crosses a bank on TopMetal1 jogs
between tracks on Metal5 between the straps, and only 4 um were left between them. With the faults left, the
router's antenna jumpers were not inserted, and 140 nets of the base broke the antenna rule.

The current crowds only near the tap line: at 3 um the straps of the derivative's tap 2 carried 2.98 mA at the tap
line, 2.40 and 1.73 mA 20 um below and above it, 2.18 and 1.10 mA at 40 um, 1.58 and 0.69 mA at 60 um and under
1 mA from 80 um on (``VSS``, at peak). So the
straps keep 3 um and only those within 60 um of the tap line are drawn 6 um wide (``sram_band_reach`` and
``sram_band_strap_width`` in ``flow/settings.tcl``, in both designs), 21 straps in the base and 36 in the
derivative. The wide straps also draw the sideways current away from the narrow ones, so the band reads lower than
6 um straps everywhere. The SRAM pin segments, which the check lists and does not hold, read 1.06 to 1.36 in the
derivative in every variant, and most where the tap's crossing lies far from the pin's middle node.

On the release layouts (``release 3.1``, the EM step of ``make check-targets``, runs/data/release_3_1/em*.txt):

.. list-table::
   :header-rows: 1

   * - Element
     - Base: ratio, place
     - Derivative: ratio, place
   * - SRAM Metal5 strap, 6 um in the band
     - **0.579**, ``VDD`` beside tap 2 over bank 5 (1,148.50, 870.88), 3.48 mA
     - **0.800**, ``VSS`` beside tap 0 over bank 1 (299.23, 1,099.12), 4.80 mA
   * - TopVia1, strap to SRAM strap (18 cuts)
     - 0.531, tap 5 over bank 9
     - 0.773, ``VDD`` tap 0 over bank 1, 9.74 mA
   * - TopMetal1 strap, 6 um
     - 0.465, ``VSS`` tap 5
     - 0.680, ``VDD`` tap 0, 30.56 mA
   * - Metal1 rail, 0.44 um
     - 0.551
     - 0.773
   * - Via1 to Via4 rail stack (2 cuts)
     - 0.401
     - 0.350
   * - Via4 onto SRAM Metal4 pins
     - 0.182
     - 0.249
   * - Metal5 tap line, 12 um
     - 0.008
     - 0.252
   * - Metal5 ring, 5 um
     - 0.109
     - 0.182
   * - SRAM Metal4 pin segments (listed, not held)
     - 0.466
     - 1.149, ``VSS`` over bank 5, at the pin's middle node; 4 segments over 1.0

The taps' currents summed to 130.09 mA (base) and 150.71 mA (derivative) on each net, against ``power_mw`` / 1.2 V
within 0.01%. The static drop is 0.723% / 0.740% in the base and 0.958% / 0.931% in the derivative, and neither
global route overflows. The worst element of each tap, with its current, is in the integration notes.


The derivative's reset tree
---------------------------

The worst setup path of release 3.0's derivative ran from the core reset synchronizer into bank 5's clock gate
enable, +0.103 ns at the slow corner. The path classes gave the reset +1.386 ns, because none of them ended at a
clock gate's enable and each took the first path group that the timer returned. ``make classes`` now has the
classes ``gate enables`` and ``core reset`` and takes the worst path over every group; on release 3.0's layout it
reads the reset into bank 5's gate at +0.237 ns on the flow's extraction (runs/data/release_3_1/classes_3_0_1k.rpt).

The path, from the sign-off's ``timing/func/slow_1p08V_125C/setup.rpt`` of release 3.0 (clock tree lines left out):

.. code-block:: text

    2.0861 ^ u_engine.u_reset_core.second_stage$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    2.4351 ^ u_engine.u_reset_core.second_stage$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    2.6590 ^ _42447_/X (sg13g2_mux2_2)
    2.7912 ^ core_reset_tree_root/X (sg13g2_buf_16)
    ...      14 buffers (fanout*, load_slew*)
    5.0366 ^ core_reset_tree_1_3/X (sg13g2_buf_8)
    ...      24 buffers (load_slew*, fanout*, rebuffer*), 20 of them sg13g2_buf_1 with one load each
    8.2422 ^ core_reset_tree_0_27/X (sg13g2_buf_4)
    8.3909 ^ fanout11428/X (sg13g2_buf_16)
    8.5964 ^ fanout11429/X (sg13g2_buf_2)
    8.7513 v _42732_/Y (sg13g2_nand3b_1)
    8.7516 v u_engine.g_bank[5].u_bank.u_clock_gate.u_cell/GATE (sg13g2_slgcp_1)
    8.8546   data required time
    0.1030   slack (MET)

The clock tree stage (``flow/cts.tcl``) strips the reset net's repeaters and builds ``core_reset_tree`` in clusters
of at most eight, each buffer at its cluster's centre, marked dont_touch. The clusters were split by count along
the longer side only. Leaf ``core_reset_tree_0_27`` took loads at y = 835 um (bank 5's logic, in the channel between
banks 4 and 5) and at y = 1,650 um (the channel between banks 6 and 7), 800 um apart across banks 5 and 6, and
its parent ``core_reset_tree_1_3`` stood at (1,065, 850). The repair of that stage (``repair_design`` and then
``repair_timing``) buffered the nets between the dont_touch tree cells: 130 of the 147 buffers on the tree were in
``9_cts.def``, the rest came from the route stage's ``repair_design``, and 20 of those on the path, 18 of them
single-load ``sg13g2_buf_1``, stood within 22 um of one another at (893 to 914, 846 to 858), ahead of the 750 um
wire across the banks. The tree cells themselves could not
be sized.

The fix bounds the reach of a cluster: with ``fanout_cluster_span`` set, a cluster that still reaches farther than
the span after the split by count is halved again, 200 um at the leaves and twice as far at each level above. Only
the derivative's settings set it, and the base's clock tree stage writes the same ``9_cts.def`` as before (``cmp``).
The scan enable tree takes the same rule. ``make reset-tree`` counts the tree on the final layout:

.. list-table::
   :header-rows: 1

   * - Core reset tree, final layout
     - Release 3.0
     - Release 3.1
   * - Tree cells below the root
     - 65 in 3 levels
     - 130 in 5 levels
   * - Repair buffers on the tree
     - 147
     - 54
   * - Most cells, and most repair buffers, from the root to a load
     - 45 and 43
     - 15 and 11
   * - Loads
     - 455
     - 462

The base's tree is unchanged, with at most 11 repair buffers on a path as before.

The path classes on the sign-off's own slow parasitics (``make classes-signoff``) read the reset as the sign-off's
endpoint slacks do (bank 6's read +0.239 ns and the gate enables +0.432 ns on the first layout with the fix, equal to
the sign-off's ``sta.tsv`` to the picosecond):

.. list-table::
   :header-rows: 1

   * - Class (slow corner, ``func``)
     - Release 3.0, flow's extraction
     - Release 3.1, sign-off's extraction
   * - Core reset, worst path of any kind
     - +0.237 ns, into bank 5's clock gate enable (sign-off: +0.103 ns)
     - +1.635 ns, into the magnitude unit's clock gate enable, 19 cells
   * - Reset recovery
     - +1.386 ns
     - +3.042 ns
   * - Gate enables, any start
     - +0.237 ns (the reset)
     - +0.349 ns (``slot_shift[1]`` into bank 12's shift gate)
   * - Bank reads
     - +0.228 to +0.260 ns (sign-off)
     - +0.239 (bank 9) to +0.269 ns (bank 11); leads 0.190 to 0.208 ns by the clock check
   * - Worst ``func`` setup by the sign-off
     - +0.103 ns (the reset string)
     - +0.240 ns (bank 9's read)

Every path from the core reset synchronizer keeps at least +1.0 ns. The bank reads stay in their band, each about
0.03 to 0.06 ns above its lead, and each bank's figure is in runs/data/release_3_1/signoff_classes_1k.rpt.

Base
----

The base's clock tree stage is unchanged in what it writes, but its grid has the band of wide straps, so its layout
is new from the power grid stage on, and the byte comparison of release 3.0 with release 2.2 no longer applies. Its
synthesized netlist is unchanged (``1_synth.v`` of both designs equals release 3.0's, ``cmp``), and ``make
equivalence-release`` proves the base's against release 2.2's RTL in the release run, where release 2.2's bench
also passes (``make bench-regression``). The pin order file equals release 3.0's. Its hand-off moves to release 3.1 with the pins, taps and release 1.1's
abstract kept: ``lef_frozen`` passes, and only the pins' antenna figures in the abstract follow the new routing.

.. list-table::
   :header-rows: 1

   * - Base (sign-off, slow corner unless stated)
     - Release 2.2 (and 3.0)
     - Release 3.1
   * - Setup ``func`` / ``shift``
     - +0.218 (bank 8's read) / +6.490 ns
     - +0.204 (``bist_inject_select[3]`` into bank 7's ``bank_fail``) / +6.491 ns
   * - Hold (fast)
     - +0.068 ns
     - +0.068 ns
   * - Bank reads
     - +0.218 to +0.256 ns
     - +0.221 (bank 3) to +0.258 ns
   * - Core reset, recovery
     - recovery +2.71 ns
     - core reset +1.591 ns, recovery +2.748 ns
   * - SRAM leads, ``clk`` insertion / skew
     - 0.195 to 0.208 ns, 1.792 / 0.393 ns
     - 0.191 to 0.209 ns, 1.791 / 0.395 ns
   * - Power, static drop ``VDD`` / ``VSS``
     - 156.13 mW, 0.705 / 0.766%
     - 156.11 mW, 0.723 / 0.740%
   * - Placed cells, cell area
     - 35,535, 588,206.7 um2
     - 35,539, 588,243.0 um2
   * - EM, worst held
     - 1.088 (not checked at the time)
     - 0.579

The worst ``func`` path is now a BIST control path, 14 ps under release 2.2's worst; a bank read follows at +0.221
ns.

Not run
-------

- The SRAMs' internal supply networks, and the current in the SRAMs' own pin metal as a real figure: the solver's
  model of a macro joins its pins at one node.
- Electromigration of signal and clock wires, and peak or RMS limits; only the average DC limits of the supply grid
  are checked.
- The chip's TopVia2 and TopMetal2 at the taps, and dynamic drop.
- A second clean rebuild at the record commit (the release runs take the record run's build with the committed csv).
