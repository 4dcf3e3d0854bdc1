Release 3.0: the 1K-word derivative
===================================

Release 3.0 adds ``density_engine_1k``, the engine with 13 banks of RM_IHPSG13_1P_1024x64_c2_bm_bist (16 rows a
bank, 208 rows) at 120 MHz, built from the same RTL as the base. The base's hand-off stays release 2.2 (f5de32d),
and the main line builds and signs off the base beside the derivative as a check that the shared RTL still gives
that design. Four things decided the release: the name of the bank's SRAM block, which decides whether the base
keeps release 2.2's layout, the derivative's floorplan, its power window, and the bench at both depths.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Result
   * - First synthesis of the derivative, floorplan to detailed route (trial, working tree)
     - RTL of 6aa9bce with the floorplan of b19bbcc
     - 30,234 cells (27,990 without buffers and ties), 463,994 um2; core 3,461.76 x 2,150.82 um at 52.98%; the
       mask SRAM's halo 3.8 um below the core with the base's 100 um clearance, so 80 um; floorplan and scan check
       0 misses; global route without overflow (tightest gcell at 93%); 0 routing violations, 0 antenna nets;
       setup +0.24 ns at the slow corner after routing
   * - Finish stage of the same layout
     - as above
     - every SRAM lead 0.190 to 0.210 ns by the clock check; ``clk`` insertion 2.197 ns, skew 0.442 ns at the
       slow corner over 4,387 sinks; setup +0.23 ns (bank 12's read), hold +0.12 ns
   * - Base backend from the new RTL with the bank SRAM under ``g_sram.u_sram`` beside a rebuild of f5de32d
     - 6a677fc and f5de32d
     - synthesized netlists equal once the 13 macro names are mapped back; placement differs from global
       placement on, and the base's global route overflowed one gcell edge at bank 7's pin edge (tie nets)
   * - The same with the block named ``u_sram`` and the wrapper ``u_wrapper`` inside it
     - 0062f65
     - global placement and the final DEF and netlist of release 2.2 again, apart from the 13 macro names and
       the 16 SRAM clock leaf cells named after them
   * - ``scripts/spine_tracks.py`` on the first routed layout
     - 0272cbb
     - at most 57 nets across a spine (the middle spine at the lowest banks) against 224 tracks each on Metal2
       and Metal4 and 47 on TopMetal1
   * - ``make macro-power`` counter on the derivative's peak run, then ``make power-window-peak
       PEAK_NS="200000 208533"`` and ``make power-window-other OTHER_NS="211396 219929"``
     - the first full layout, with the power section of 6d37210
     - counted SRAM access 159.15 mW on the drawing span, 158.20 mW on the sweep; power 181.53 mW (outside
       the SRAMs 22.37 mW) against 171.24 mW (13.05 mW). The drawing span became the sign-off's window, with
       ``macro_mw`` 2.476 and 0.766
   * - Whole sign-off run on that layout (``signoff run signoff/density_engine_1k.toml``)
     - as above
     - SIGNOFF FAIL: drc on AFil.g (Activ 34.59% against the kit's global 35%) and TM2.c, record (no row yet).
       Every other check passed: timing at every corner in both modes, clocks, power, static drop 1.02% on VDD
       and 0.99% on VSS, gatesim 24 of 24, coverage 741 of 741 lines and 300 of 302 branches, mutants 28 of 30
       and 18 of 20 (survivors 0, 18, 92, 103), equivalence, LVS
   * - Open east column (``flow/settings_1k.tcl``, ``lone_column_rows``), floorplan to scan stitching and the
       floorplan check
     - 873f784
     - 274 rows cut over 784.80 x 1,039.38 um under the 500 um of rows kept below bank 12; floorplan check 0
       misses
   * - Mutant survivors 0, 18, 92 and 103 repeated with a digest of every output and SRAM access in every cycle
     - the draw of the run above
     - 0, 92 and 103 change neither in any of the 12 runs; 18 (bank 1's BIST_INJECT decode) shows in BIST_STATUS.
       The bist run's new phase (180755f) catches it in both designs
   * - ``make -j2 signoff THREADS=7 SIGNOFF_RUN_ARGS=--record``, clean checkout, empty ``HOME``
     - cdcabb5
     - both designs SIGNOFF OPEN on TM2.c alone, 28 passed each; every project check passes; the base's 22
       figures written equal to release 2.2's, the derivative's 22 recorded (19c0257); 62 min
   * - ``signoff run signoff/NAME.toml --release`` for both, side by side, on that build at 19c0257
     - 19c0257
     - base SIGNOFF FAIL on TM2.c alone, 29 passed with goals and record 24 of 24 (18 min); derivative SIGNOFF
       FAIL on TM2.c alone, 29 passed with goals and record 24 of 24 (28 min)
   * - ``.ci/run`` on a clean clone, empty ``HOME``, beside the power run of the sweep
     - 3738c04
     - ``ci: 12 passed, 0 failed`` in 873 s: base 869 s (function checks 292 s, bad-input cases 489 s),
       derivative 386 s (function checks 323 s)

Base: names and layout
----------------------

The depth parameter makes the bank choose its SRAM wrapper in a generate block, which adds a level to the macro's
name. With the block named ``g_sram`` the base's synthesized netlist was release 2.2's once the 13 names were
mapped back, but global placement differed in every cell position, and the base's global route then overflowed
one gcell edge at bank 7's pin edge on two tie nets. Placement in this flow follows the order of the names. With
the block named ``u_sram`` and the wrapper ``u_wrapper`` inside it, every name under ``u_sram`` keeps its place in
that order, and the base came out as release 2.2 again:

.. list-table::
   :header-rows: 1

   * - File of the base, names mapped back
     - Against a rebuild of f5de32d
   * - ``1_synth.v``
     - equal (``cmp``)
   * - ``final/density_engine.def``
     - equal
   * - ``final/density_engine.v``
     - equal

Without the mapping the files differ in the 13 macro names and in the 16 SRAM clock leaf cells that the trim
names after them. The sign-off wrote the base's 22 figures into ``runs/signoff.csv`` equal to release 2.2's.

Derivative: floorplan, fill and timing
--------------------------------------

The derivative's first synthesis gave the outline (3,461.76 x 2,150.82 um) and the spines counted in the
floorplan notes. Its first full layout met timing and every layout check but the kit's global Activ density:
34.59% against 35%. Activ fill stays outside every cell outline, filler cells included, and the east column under
bank 12 held 1,800 um of rows for logic that needs a few hundred. The floorplan now keeps 500 um of rows under
bank 12's halo and removes the rest of that column's rows down to the south band, with a hard blockage over it,
so fill takes the area. The release layout reads Activ 38.24%.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless stated)
     - First full layout
     - Release layout
   * - Setup ``func`` / ``shift``
     - +0.228 / not recorded
     - +0.103 / +7.465 ns
   * - Hold (fast)
     - +0.068 ns
     - +0.103 ns
   * - Insertion / skew by the clock check
     - 2.248 / 0.381 ns
     - 2.149 / 0.499 ns
   * - SRAM leads
     - 0.190 to 0.210 ns
     - 0.195 to 0.210 ns
   * - Activ density
     - 34.59%
     - 38.24%
   * - Static drop ``VDD`` / ``VSS``
     - 1.02% / 0.99%
     - 1.00% / 0.97%

The worst setup path of the release layout is a control path: the core reset from ``u_reset_core`` through the
reset tree into bank 5's clock gate enable, +0.103 ns, on a branch that repair built as a string of about forty
single-load buffers. The bank reads lie at +0.228 to +0.260 ns by the router's extraction (``make classes``,
``runs/data/release_3_0/classes_1k.rpt``), each bank's own SRAM clock lead 0.195 to 0.210 ns ahead of its
earliest read-data register.

Derivative: power window
------------------------

The peak run at 208 rows fills every word, draws noise of whole 13-row passes and sweeps the filled bitmap. The
access counter put 159.15 mW of SRAM access energy on the busiest 1,024 cycles of drawing (200,000 to 208,533 ns)
and 158.20 mW on 1,024 cycles of the sweep (211,396 to 219,929 ns). Through the sign-off's power check the drawing
span drew 181.53 mW and the sweep 171.24 mW on the first full layout, so the drawing span is the window, with
``macro_mw`` 2.476 mW for a bank macro and 0.766 mW for the mask. On the release layout the window gives 181.11 mW,
159.15 mW of it in the SRAMs and 21.96 mW outside them (clock 6.75 mW, registers 12.67 mW), within 1% of the
plan's 182 mW. ``make power-window-other OTHER_NS="211396 219929" POWER_CHECKS=power,ir`` on the release
layout gives the sweep 170.91 mW (158.19 mW in the SRAMs, 12.72 mW outside them) with a drop of 0.96% on VDD and
0.93% on VSS, below the window's. ``make macro-power`` passes, and the taps carry 6.1 to 43.9 mA each, 150.93 mA a net
(``runs/data/release_3_0/``).

Bench
-----

One bench serves both designs. The base's runs gave the same output, line for line with ``+verbose``, before and
after the change; the bist run's new phase adds 62,544 cycles to that run in the base and 124,118 in the derivative
and moves no other figure. The derivative's runs took 36.5 s of simulation together in the release run, beside the
base's sign-off, against the 40 s of the design description, and the base's 16.4 s. The derivative's longest
entry, clear_period then clear_race, ran 1,172,490 cycles (the base's 649,124). Coverage was 741 of 741 lines
and 300 of 302 branches in the derivative (100% and 300 of 302 in the base), and the mutant check caught 29 of 30
and 18 of 20 in the derivative (survivors 0, 92 and 103) and 26 of 30 and 18 of 20 in the base (survivors 7, 11,
19, 20, 103 and 108), with gatesim 24 of 24 in both.

Not run
-------

Dynamic IR and electromigration, the stricter antenna deck, the SRAMs' insides, the bench in the four-state
simulator, the ECO flow on the derivative, and a second clean rebuild at the commit with the record, since the
release runs take the record run's build with the committed ``runs/signoff.csv``.
