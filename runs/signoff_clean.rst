Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit 77ecf50 with an empty build folder, at 8 threads. It rebuilt the design from synthesis to the GDS with fill and the hand-off views, ran the sign-off command in full, and then the project's own checks. The whole run took about 35 minutes, 21 of them in the sign-off command, most of that in DRC (1,241 s).

Result
------

The sign-off command passed 28 checks, left drc open and failed record::

    OPEN  drc          3 of 4 items passed, 1241 s
    FAIL  record       17 of 19 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
            fail bench_cycles: 32046, recorded as 14381 (within 288)
    SIGNOFF FAIL density_engine (not signed off): 28 passed; failed: record; open: drc

- drc is open on TM2.c alone, the TopMetal2 density that the pending list explains.
- record failed because the figures had been written before two changes: the testbench's workload run grew from 14,381 to 32,046 cycles when cases were added for the mutants, and the power figure was not yet recorded, since the run that wrote the file had no power result. Both figures were recorded again from the final testbench (commit b0d37d4) by ``--only bench,power --record``.
- Every figure that the layout sets came out equal to the recorded one: setup slack +0.976 ns, hold slack +0.050 ns, 30,602 synthesized cells, 601,896 um2 of cells, 2,432,635 um of wire. The flow repeats exactly from a clean checkout.

The project's own checks all passed::

    PASS  check-scan             2 s  check-scan: 0 failed
    PASS  check-x                2 s  check-x: 0 failed
    PASS  check-targets         88 s  check-targets: 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Scan shift
     - 8 chains of 4,258 flops (seven of 596 on ``clk``, one of 86 on ``reg_clk``) shifted through at 40 ns
   * - Unknown outputs after reset
     - 5 control outputs known in 8,642 ``clk`` and 3,599 ``reg_clk`` samples, on the RTL and the final netlist
   * - Clock tree, slow / typical / fast
     - insertion 1.602 / 1.058 / 0.735 ns, skew 0.427 / 0.299 / 0.210 ns, 4,186 sinks with 14 SRAM clock pins
   * - Decap
     - 6.00% of standard-cell area
   * - Spares
     - 90 groups, 0.92% of cells, farthest flop 137.2 um
   * - Floorplan
     - 0 misses on the final layout

Not run here: the stricter copy of the kit's antenna deck, and a release run of the sign-off command.

Second run
----------

``make signoff`` was run again in the same clone, brought to commit b0d37d4 with the figures recorded again. The flow's checkpoints were up to date, so only the sign-off command and the checks ran (22 minutes)::

    OPEN  drc          3 of 4 items passed, 1233 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN density_engine (not signed off): 29 passed; open: drc

    PASS  check-scan             2 s  check-scan: 0 failed
    PASS  check-x                2 s  check-x: 0 failed
    PASS  check-targets         76 s  check-targets: 0 failed

Every check of the sign-off command passes but drc, which stays open on TM2.c alone, and ``make signoff`` fails on that verdict, since only SIGNOFF PASS is signed off.
