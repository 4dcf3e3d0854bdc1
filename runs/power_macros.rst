SRAM access energy in the power and IR sign-off
===============================================

Each bitmap bank is a RM_IHPSG13_1P_512x64_c2_bm_bist behind ``sram_512x64``, clocked by the bank's own clock
gate, and the mask table is a RM_IHPSG13_1P_256x32_c2_bm_bist behind ``sram_256x32`` on the ungated ``clk``. In
both wrappers ``A_MEN`` is the access enable, ``A_WEN`` is the enable and the write flag, and ``A_REN`` is the
enable and not the write flag. At 135 MHz the sign-off gave 44.10 mW for the whole block on the workload run,
and 20.82 mW of it for the 14 SRAMs. Counting the accesses gives 70.92 mW for the SRAMs alone. This record gives
the cause, the fix in the sign-off configuration, the peak power with the SRAMs' energy in it, the static drop
at that power, and what the correction means for release 1.1.

All runs are on the layout of ``make backend THREADS=4`` at commit 8a425db (``clk`` at 7.407 ns), with the
power window of the configuration: ``test=workload,seed=3`` from ``workload_start_ns`` to ``workload_end_ns``,
60,614 to 193,634 ns, or 17,959 cycles. The sign-off runs were::

    signoff run signoff/density_engine.toml --only power,ir -j 3 --out build/signoff/power          # before
    signoff run signoff/density_engine.toml --only power,ir -j 4 --out build/signoff/power_macros   # after
    make macro-power POWER_SIGNOFF=build/signoff/power_macros
    make tap-currents POWER_SIGNOFF=build/signoff/power_macros
    signoff run build/density_engine/power/peak_decay.toml --only power,ir -j 2 --out build/signoff/power_peak_decay
    signoff run build/density_engine/power/peak_noise.toml --only power,ir -j 2 --out build/signoff/power_peak_noise

The peak configurations are copies of ``signoff/density_engine.toml`` with ``from_ns``, ``to_ns`` and
``macro_mw`` changed, as described under Peak power.

Energy per access
-----------------

The typical views of the kit (``libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib``) carry an access's energy on
``A_CLK`` as internal power, in pJ (capacitance in pF times volts squared), one value for each state of the
three enables. The rising edge holds all of it. From the 512x64 view, lines 653 to 677::

    internal_power() {
        when : "A_MEN  & A_WEN  & !A_REN";
                rise_power("scalar"){
         values (80.0160);
    ...
    internal_power() {
        when : "A_MEN  & !A_WEN & A_REN";
                rise_power("scalar"){
         values (68.8967);

.. list-table::
   :header-rows: 1

   * - Macro
     - Read (``A_MEN & !A_WEN & A_REN``)
     - Write (``A_MEN & A_WEN & !A_REN``)
     - Leakage
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 68.8967 pJ
     - 80.0160 pJ
     - 0.396 uW
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 26.0060 pJ
     - 33.4496 pJ
     - 0.099 uW

A bank that does a read-modify-write in both slots of every frame makes one access per cycle, 74.46 pJ on
average, which is 10.05 mW at 135 MHz and 130.7 mW for 13 banks.

Counting the accesses
---------------------

``checks/macro_accesses.sv`` binds a counter into both wrappers. It prints every clock edge of the macro with
the enable high, as a read or a write. ``make macro-power`` runs the workload in the simulator at the first
clock's period of the design description, two-state from zero, as sign-off runs the testbench, and
``scripts/macro_power.py`` takes the window from the run's own FIGURE lines and the energies from the views.
The run ends on BENCH PASS with the same window as sign-off's.

The gate-level activity that sign-off wrote agrees with these counts. ``A_REN`` is high for one cycle per read,
so its duty times the 17,959 cycles of the window gives the reads, and the same holds for ``A_WEN``. For bank 0
(``power/activity/activity.tcl``, toggles per second and duty)::

    set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_CLK)" {1.60232e+08 0.296749}
    set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_MEN)" {1.51105e+07 0.536637}
    set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_REN)" {3.90317e+07 0.282575}
    set "::so::activity(g_bank\[0\].u_bank.u_sram.u_macro.A_WEN)" {3.77838e+07 0.254062}

0.282575 x 17,959 is 5,075 reads and 0.254062 x 17,959 is 4,563 writes, against 5,074 and 4,562 counted. The
clock density is that of a 135 MHz clock gated to 10,657 rising edges in the window, so the period is right.

Cause
-----

Sign-off takes each instance's power from ``sta::instance_power`` after setting every pin's toggle rate and
duty (``power/power.tcl``). Internal power with a ``when`` condition is then weighed by the probability of the
condition built from the duties of its pins, taken as independent and over the whole window. Our enables are
neither. ``A_WEN`` and ``A_REN`` are parts of ``A_MEN`` and never high together, and the bank clock only runs
when the bank is busy. For bank 0 the duties above give a weight of 0.113 to a read and 0.098 to a write, 0.039
to the write-through state (``A_MEN & A_WEN & A_REN``, 91.4 pJ) that the wrapper never uses, and small weights to
states without ``A_MEN``. Summed over all eight states at the clock's density, this is 1.546 mW, and the pins'
own internal power brings it to the reported 1.565 mW (``power/instances.tsv``)::

    g_bank[0].u_bank.u_sram.u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist  0.001564839738421142  2.9877867291361326e-7  3.9603099821761134e-7  0.0015655345050618052

The true share of the clock edges is 5,074 reads and 4,562 writes in 10,657 edges, which is 5.37 mW. The mask
SRAM shows it most plainly. Its ``A_MEN`` and ``A_REN`` carry the same duty, 0.0855, and ``A_WEN`` is low in the
window, so a read has the weight 0.0855 x 0.0855 = 0.0073 instead of 0.0855, and sign-off finds 0.031 of 0.300 mW.

The other candidates do not hold. The activity at the macro pins is complete (``unannotated.txt`` is empty) and
matches the counts, no macro is leakage only, and the clock runs at 7.407 ns. The shortfall is the power
analysis's model of conditional energy, which the per-pin activity cannot correct.

Fix
---

The RTL and the testbench stay as they are. The sign-off configuration now adds the missing part of each
macro's counted access energy through ``power.macro_mw``, which sign-off adds to every instance of the macro in
both the power figure and the IR analysis::

    macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 3.833
    macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.270

``make macro-power`` derives these values and holds them, and ``make signoff`` now runs it among the project's
checks on its own sign-off folder (``POWER_SIGNOFF`` names another). It reads the run's instance table and
``macro_power_mw``, checks that the run used the configuration's ``macro_mw``, and fails when the macros
together or any one of them is more than 2% off its count (0.05 mW for a macro that is hardly used). It also
prints the ``macro_mw`` that would even the mean instance, and the busiest 1,024 cycles of the window. On the run
before the fix it failed::

    macros counted: 70.917 mW over the window
    macros reported: 20.816 mW, -70.6% against the count
    FAIL macro_power: the sign-off's macro power is -70.6% off the counted 70.917 mW, beyond 2.0%

The value is one per macro type, so a bank is within 0.5% of its own count. The values hold for this workload
window only, and must be derived again when the RTL, the testbench's workload or the sign-off's power analysis
changes, which the target shows as a failure.

``make test-cases`` now also runs the script on ``tests/cases/macro_power_no_access.log``, a passing workload log
without the counter's lines, where it must fail with ``FAIL macro_power: no access in``. A missing log or a
missing sign-off folder fails too.

Per macro, workload window
--------------------------

Counted power is the counted accesses times the view's energies over 133,020 ns, plus leakage. Reported power
is sign-off's, before the fix from ``build/signoff/power`` and after it from ``build/signoff/power_macros``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Reads
     - Writes
     - Counted (mW)
     - Reported before (mW)
     - Reported after (mW)
   * - ``g_bank[0]``
     - 5,074
     - 4,562
     - 5.373
     - 1.566
     - 5.399
   * - ``g_bank[1]``
     - 5,138
     - 4,626
     - 5.444
     - 1.605
     - 5.438
   * - ``g_bank[2]``
     - 5,098
     - 4,586
     - 5.399
     - 1.580
     - 5.413
   * - ``g_bank[3]``
     - 5,112
     - 4,600
     - 5.415
     - 1.590
     - 5.423
   * - ``g_bank[4]``
     - 5,147
     - 4,635
     - 5.454
     - 1.611
     - 5.444
   * - ``g_bank[5]``
     - 5,156
     - 4,644
     - 5.464
     - 1.616
     - 5.449
   * - ``g_bank[6]``
     - 5,143
     - 4,631
     - 5.450
     - 1.609
     - 5.442
   * - ``g_bank[7]``
     - 5,141
     - 4,629
     - 5.448
     - 1.609
     - 5.442
   * - ``g_bank[8]``
     - 5,113
     - 4,601
     - 5.416
     - 1.591
     - 5.424
   * - ``g_bank[9]``
     - 5,105
     - 4,593
     - 5.407
     - 1.587
     - 5.420
   * - ``g_bank[10]``
     - 5,126
     - 4,614
     - 5.431
     - 1.597
     - 5.430
   * - ``g_bank[11]``
     - 5,134
     - 4,622
     - 5.440
     - 1.600
     - 5.433
   * - ``g_bank[12]``
     - 5,165
     - 4,653
     - 5.475
     - 1.624
     - 5.457
   * - ``u_mask_trigger``
     - 1,536
     - 0
     - 0.300
     - 0.031
     - 0.301
   * - All 14
     - 
     - 
     - 70.917
     - 20.816
     - 70.915

Before and after, workload window
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``power_mw``
     - 44.104
     - 94.203
   * - ``macro_power_mw``
     - 20.816
     - 70.915
   * - Power of everything else (mW)
     - 23.288
     - 23.288
   * - Static drop, ``VDD``
     - 0.38% (4.56 mV)
     - 0.49% (5.83 mV)
   * - Static drop, ``VSS``
     - 0.42% (5.07 mV)
     - 0.55% (6.64 mV)
   * - Current of all six taps of a net
     - 36.75 mA
     - 78.50 mA

The drop rises less than the power. Most of the SRAMs' current enters the Metal5 straps over the banks and reaches
the taps without crossing the rows, while the worst node of both runs is a Metal1 rail in the south band, at
(842, 151) um on ``VSS`` and (827, 178) um on ``VDD``.

Peak power
----------

The workload window averages spectra, a readout and decay sweeps, so its power is not the peak. The
specification's peak workload is broadband noise whose segments reach every bank on every pass, with readout and
decay sweeps running. A readout takes the banks whole and reads one word a cycle (about 8 mW of SRAM energy), so
the peak lies in the traffic and the sweeps. We took it over spans of 1,024 cycles (7.6 us), far longer than any
time constant of the grid, from the counts, and ran sign-off's power and IR checks on two such spans with the
window set to the span and ``macro_mw`` derived for it by the same script (configurations written under
``build/density_engine/power``, with only ``from_ns``, ``to_ns`` and ``macro_mw`` changed):

- The busiest span is a decay sweep, 136,142 to 143,726 ns. Every bank reads and writes in both slots of every
  frame (512 reads and 511 writes each), 130.56 mW of SRAM access, with ``macro_mw`` of 1.926 mW on a bank and
  none on the mask SRAM, which is idle there.
- The busiest span with bins flowing is noise, 173,245 to 180,830 ns, with 224 bins and 119.25 mW of SRAM access
  (``macro_mw`` 2.262 and 0.588 mW). The logic draws more here (30.91 against 26.09 mW), but not enough to
  make up for the banks.

The workload therefore peaks at 156.65 mW, sign-off's power on the decay-sweep span. A sustained workload that
fills every slot of every frame with one-pass segments at one bin every two cycles could draw a little more: all
banks at 130.68 mW, the mask SRAM at 1.76 mW, and about 37 mW of logic, taken as linear in the bin rate between
the two spans. That bound is about 170 mW, and it was not simulated.

.. list-table::
   :header-rows: 1

   * - Span
     - ``power_mw``
     - SRAMs (mW)
     - Other (mW)
     - Drop ``VDD``
     - Drop ``VSS``
   * - Decay sweep, 136,142 to 143,726 ns
     - 156.652
     - 130.562
     - 26.090
     - 0.71% (8.55 mV)
     - 0.79% (9.49 mV)
   * - Noise, 173,245 to 180,830 ns
     - 150.158
     - 119.250
     - 30.908
     - 0.67% (8.07 mV)
     - 0.75% (8.99 mV)

At the peak the worst ``VSS`` node moves to the rows just above the lone bank (``g_bank[12]``), at (2,500, 242) um,
and the worst ``VDD`` node to the channel of the east column's upper pair, at (2,268, 1,493) um. The drop is 0.79% on ``VSS``,
half of the specification's 1.6% at peak power, and 0.99% at 1.25
times the peak. Scaled with power to the 170 mW bound it would be about 0.86%. The grid over the banks needs no
Metal5 straps beyond those it has, and ``flow/power_grid.tcl`` is unchanged. At 1.25 times the peak the chip
grid keeps 1.11% on ``VDD`` and 1.01% on ``VSS`` of the 2%, against the 1.563% and 1.513% that the integration
notes state.

Tap currents
------------

``scripts/tap_currents.py`` sums the branches leaving each source in the IR analysis's current file, so the tap
currents follow the power of the run that wrote it. It now also takes that run's ``report.json`` to compare the
sum with its ``power_mw``, so the check cannot be given a stale figure, and ``make tap-currents`` runs it on both
nets of a sign-off folder (``POWER_SIGNOFF``).

.. list-table::
   :header-rows: 1

   * - Run
     - Tap 0
     - Tap 1
     - Tap 2
     - Tap 3
     - Tap 4
     - Tap 5
     - All
   * - Workload, ``VDD`` / ``VSS`` (mA)
     - 11.85 / 12.00
     - 12.01 / 12.03
     - 13.62 / 13.65
     - 13.79 / 13.60
     - 13.67 / 13.69
     - 13.56 / 13.52
     - 78.50
   * - Peak (decay sweep), ``VDD`` / ``VSS`` (mA)
     - 19.81 / 20.01
     - 19.98 / 19.96
     - 21.76 / 21.86
     - 22.04 / 21.78
     - 23.47 / 23.49
     - 23.49 / 23.44
     - 130.55
   * - Noise span, ``VDD`` / ``VSS`` (mA)
     - 19.61 / 19.81
     - 19.78 / 19.75
     - 20.96 / 21.04
     - 21.16 / 20.91
     - 21.81 / 21.85
     - 21.81 / 21.77
     - 125.13

Each sum matches the run's power at 1.2 V within 0.01 mA. The east taps carry the most at the peak, since the
lone bank and the east column hang on them.

Sign-off at the peak
--------------------

The specification states its drop limit at peak power, so after these runs the sign-off configuration was set to
judge power and the static drop on the decay-sweep span itself. ``signoff/density_engine.toml`` now holds
``from_ns = 136142`` and ``to_ns = 143726``, and ``macro_mw`` of 1.926 mW for the bank macro alone. The mask SRAM
makes no access in that span, so it has no entry. The whole workload window, at 94.20 mW, is no longer what
sign-off measures, and its figures above stand as the average.

``make macro-power`` reads the window from the same configuration, so it now counts the accesses of the
committed span and holds sign-off's macro power on it within 2%. A change of the window or of the workload
that leaves ``macro_mw`` behind fails there.

The sign-off of release 2.0's layout ran with this window. Its figures were first recorded by ``make signoff
THREADS=8 SIGNOFF_RUN_ARGS=--record`` in the working tree at commit 7587805, and the release run is the same
command without ``--record`` from a clean checkout of commit c1c69ac, which has the same layout inputs::

    PASS  power        4 of 4 items passed, 235 s
            note: activity is counted from 136142 to 143726 ns of the run's 243894
    PASS  ir           2 of 2 items passed, 449 s

It gave 159.06 mW, 130.56 mW of it in the SRAMs, and a static drop of 0.74% (8.83 mV) on ``VDD`` and 0.85%
(10.14 mV) on ``VSS``, against 156.65 mW, 0.71% and 0.79% on the 8a425db layout. ``make macro-power`` in the same
run counted 512 reads and 511 writes in every bank and none in the mask SRAM, 130.559 mW against 130.561 mW
reported, and passed. Both worst nodes now lie in the channel of the east column's upper pair: on ``VSS`` a buffer
of bank 11's clock tree at (2,607, 1,497) um, and on ``VDD`` a read-data register of bank 11 at (2,496, 1,501) um.

Release 1.1
-----------

Release 1.1 runs the same function and the same testbench workload at 120 MHz, and its sign-off had the same
power analysis without ``macro_mw``, so its 38.86 mW and its drop of 0.35% on ``VDD`` and 0.39% on ``VSS``
leave out the same SRAM energy. Those drops were stated as the drop at peak power, but they were taken at the
workload window's average.

- Power. The counter at 8.333 ns gives 62.72 mW of SRAM access over release 1.1's window of 17,850 cycles.
  Sign-off's own SRAM figure scales with the clock at equal duties, 20.82 x 7.407 / 8.333 = 18.50 mW. Release
  1.1's workload power is then 38.86 - 18.50 + 62.72 = 83.1 mW, not 38.86 mW. This layout's corrected 94.20 mW
  scaled to 120 MHz gives 83.7 mW.
- Peak. Every figure of the peak is energy per cycle, so at 120 MHz the peak is 156.65 x 7.407 / 8.333 =
  139.2 mW, with 116.2 mW of SRAM access (the counter at 8.333 ns gives 116.16 mW on its busiest span).
- Drop. The static drop is linear in the instance currents. We scaled release 1.1's recorded drops by the ratio
  that the same correction gave on this layout, from the workload without the SRAM energy (4.56 and 5.07 mV) to
  the peak with it (8.55 and 9.49 mV). That gives about 0.66% on ``VDD`` and 0.73% on ``VSS`` at release 1.1's
  peak. This layout's peak drops scaled to 120 MHz give 0.63% and 0.70%.

Release 1.1 still meets the 1.6% at peak power, with 0.91% on ``VSS`` at 1.25 times the peak, but its power
figure is short by more than half, and the chip grid's share left at 1.25 times the peak is about 1.09% on
``VSS`` and 1.18% on ``VDD``, not 1.513% and 1.563%.

What was not run
----------------

- Only ``power`` and ``ir`` of sign-off ran, on this layout. Timing, routing, DRC, LVS and the rest of the full
  sign-off of the 135 MHz layout were not run, and the layout is not signed off.
- The 170 mW bound of a workload that fills every slot with one-pass segments rests on the counts and a linear
  estimate of the logic. No testbench run makes that traffic, and the bench is locked.
- The peak spans were run from configurations written under ``build/``. The committed configuration took the
  decay-sweep span afterwards (see Sign-off at the peak), and the noise span stays a run of its own.
- Release 1.1's figures are scaled from this layout, not measured on its own database, which was not rebuilt.
- Power is at the typical corner only, from activity without cell delays, so glitch power is left out. The
  SRAM energies are the typical view's, an estimate.
- The workload simulation from an unknown start (four-state) fails the bench's readout, because the clear
  subtracts an unknown count from itself. The counter therefore runs two-state from zero, as sign-off's
  testbench runs.
