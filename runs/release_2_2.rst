Release 2.2: verification and peak-power closure
================================================

Release 2.2 is release 2.1 with the listed gaps of its bench closed, power and the static drop taken on the
specification's peak workload, and an SRAM clock lead trim that is judged by the clock check. The RTL, grade
(7.407 ns), outline, pins, abstract and memories are release 2.1's, and the function stays at revision 2 (ID
0x44450D02), since no new run failed on the RTL. Three changes decided the release: the bench's new runs and
checks, the choice of the power window, and the trim.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, build
     - Result
   * - ``signoff run ... --only design,bench,coverage,mutants`` on the merged bench
     - 3d2a8b8
     - 12 entries pass (16 items); 733 of 733 lines, 298 of 300 branches (99.33%); mutants 28 of 30 and 18 of
       20, survivors 19, 20, 103 and 108 as in release 2.1
   * - ``make power-window-peak PEAK_NS="91818 99403"`` and ``make power-window-other OTHER_NS="103190 110775"``,
       both with ``POWER_CHECKS=power,ir``, on release 2.1's layout (c3c4fe4's build)
     - 16c762a
     - drawing span 156.158 mW (131.978 mW SRAM), drop 0.765%; sweep 144.501 mW (130.546 mW SRAM), drop 0.741%.
       The drawing span became the sign-off's window
   * - ``signoff run ... --only gatesim,power,ir,goals`` with the peak run's window on release 2.1's layout,
       then ``make macro-power``
     - e581e07
     - gatesim 24 of 24 with the new runs on both netlists; power 156.16 mW; macro-power within 0.0% of the
       count
   * - Finish stage with the new trim from the routed databases of 4634ee7 and c3c4fe4, then
       ``make check-clocks``
     - f823ecf
     - every SRAM lead 0.190 to 0.210 ns by the clock check on both layouts; bank 0 on 4634ee7 from 0.168 to
       0.204 ns (runs/, the SRAM clock trim record)
   * - ``make bench-regression``: the bench of release 2.1 (c3c4fe4) in a scratch copy with this RTL
     - 1077b0d
     - design 14 of 14, bench 16 of 16: all 12 runs of the release 2.1 bench pass unchanged
   * - ``make bench-regression BENCH_COMMIT=22f204a``, the revision 1 bench, as a bad input
     - 1077b0d
     - fails, 0 of 10 items: every run reads ID 0x44450D02 where its model expects 0x44450D01
   * - ``.ci/run`` on a clean clone, empty ``HOME``, beside the release run on the same machine
     - 1077b0d
     - ``ci: 6 passed, 0 failed``, 15 min 4 s
   * - ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` in a clean clone, empty ``HOME`` (the release run)
     - 1077b0d
     - SIGNOFF OPEN on drc (TM2.c) alone, 27 passed, record wrote ``runs/signoff.csv`` (committed as f5de32d);
       every project check passed; about 65 minutes
   * - ``make power-window-other OTHER_NS="103190 110775" POWER_CHECKS=power,ir`` on the release run's build,
       then ``make tap-currents`` on it
     - f5de32d
     - full decay sweep 144.490 mW (130.546 mW SRAM), drop 0.676% / 0.743%, 120.40 mA per net
   * - ``make signoff THREADS=8`` in a clean clone, empty ``HOME``
     - f5de32d
     - SIGNOFF OPEN on drc (TM2.c) alone, 28 passed, record among them (22 of 22); every project check passed;
       synthesized netlist, final DEF and final netlist byte-identical to the release run's, the GDS of the same
       size and different in 1,424 bytes from the library's date stamp on; 110 of its 111 figures equal (all but
       the simulator's run time); 64 min 0 s
   * - ``signoff run signoff/density_engine.toml --release`` on that result
     - f5de32d
     - SIGNOFF FAIL on drc alone, rule TM2.c (pending rows do not hold under the release bars); 28 passed, goals
       and record (24 of 24) among them; 18 min 24 s

The runs above meet each target of the release's plan:

- the meeting cases specified, modelled and driven, with every run passing;
- release 2.1's bench passing unchanged on the release 2.2 RTL;
- power and drop on the busier of the peak run's two spans, worst rail at most 1.6%, both spans recorded;
- every SRAM lead within 0.17 to 0.23 ns by the clock check, on the release layout and on the layout of 4634ee7;
- CI within 20 minutes with the new runs in the bench and mutant checks;
- at least 28 of 30 and 18 of 20 mutants caught, lines 100% and branches at least 99.3%;
- everything else as release 2.1, on a full ``make signoff``.

New runs and checks
-------------------

The sign-off accepts twelve bench runs, and release 2.1 had twelve. Two entries now chain two tests each
(``+then=NAME +then_seed=N``): registers with arithmetic, and clear_period with clear_race. The second test
starts from both resets and from the seed of its former run, and each chained test gave the same cycles,
triggers and readouts as when run alone, line for line with ``+verbose``. That leaves room for ``meeting`` and
``peak``.

``meeting`` drives the meeting cases that the specification now states. A periodic sweep that falls due on a
pending requested one, and a requested one on a pending periodic one, each give one sweep (DECAY_SHIFT = 1, with
counts of three and more, so that one sweep and two differ). Then 48 cuts: ``rst_n``, ``reg_rst_n`` and both, in
each ``reg_clk`` cycle 0 to 7 of a DECAY_PERIOD write and of a clear, with a sweep pending, each followed by the
first access that the master may make and a readout. ``rst_n`` alone served the transfer after the reset in
cycles 0 to 2 and had acknowledged it in 3 to 7, and always dropped the sweep. ``reg_rst_n`` alone never cut a
transfer before it reached the core, so the performed outcome was seen in every cycle and the sweep always ran.
Both resets left DECAY_PERIOD and the counters at 0 with nothing pending.

The tightened checks bound the restart of the period count after a clear by SPECTRUM_COUNT, and a new last phase
of clear_race places five clears among one-bin spectra. A restart delayed by 4 or 8 cycles in a scratch copy of
the RTL now fails there, where the release 2.1 bench passed it. A restart delayed by 2 cycles still passes,
because the clear may meet at most two spectra. FRAMING_ERRORS after a clear is bounded by the errors of the
spectra on each side of the clear's window, and a restart requested while spectra may be committed but not
drawn behind a held readout now fails the bench instead of being assumed away. The weaknesses that remain are
listed in the verification notes.

In the base at 7.408 ns with seed 12, clear_race's clears as a period of 2 ends gave the running period 10 times,
none twice and the new period 12 times, and as a period of 1 ends the running period (there the same as the new
one) 22 times and none twice. The five clears among one-bin spectra placed the restart at the lower end of its
range for two clears, in its middle for one and at its upper end for two, as the pair of bank passes fell
against the access.

``peak`` fills the bitmap with one spectrum of axis-aligned bins alternating between rows 0 and 103 (about 4,080
cycles), reads it out against the model and fails on any zero word, then sends five noise spectra whose every
segment is exactly 13 rows, with DECAY_PERIOD = 3 and DECAY_SHIFT = 3, and a readout with the noise still
arriving. It runs 23,063 cycles, 171 us, in 0.2 to 0.3 s of wall time. On the RTL the banks draw from 91,818 to
103,189 ns and the sweep's 1,024 cycles of accesses follow at once, to 110,775 ns.

The whole bench took 28.1 s of the sign-off's 40 s budget in the release run (``rtl_simulation_s``), against
about 13 s in release 2.1, and the sign-off's mutant check took 823 s.

The faults of our own failed as follows (each passes every run of the release 2.1 bench):

- Restart 4 cycles late, in clear_race: ``clear among one-bin spectra, 8 cycles after the first is offered: period
  count restarted away from the clear, which met spectrum 96: restart 220 lies at place 197 to 198 in every
  candidate, outside 191 to 196``. A restart 8 cycles late fails at the same phase.
- A periodic sweep that falls due on a pending requested one and adds a second sweep, in meeting: ``readout word
  662 (row 10, columns 88 to 91) is 0000000000000000, model 0001000000000000``.
- A requested sweep kept through ``rst_n``, in meeting: ``RESET_CORE in reg_clk cycle 0 of a DECAY_PERIOD write:
  register 003 reads 00000001, model 00000000``.
- A scratch copy of the bench that holds a readout behind three spectra of 8 bins and then requests a clear fails
  with ``testbench: restart requested with spectra ... committed to the model and maybe not drawn``.

Mutant 8 of this draw (``reg_req`` stuck at 0 where ``served`` is held) is caught in the chained registers entry,
and no drawn mutant lies in the period logic. The entries, run alone with ``+verbose`` and bound to four
processors before ``peak`` joined them (``rtl_simulation_s`` 16.9 s for eleven entries); clear_race grew by
47,605 cycles for its new phase:

.. list-table::
   :header-rows: 1

   * - Entry
     - Wall time
     - Per test
   * - throughput
     - 0.11 s
     - 14,394 cycles, ``spectrum_cycles`` 512.0
   * - trigger
     - 0.62 s
     - 50,334 cycles, 18 triggers, ``trigger_latency`` 11
   * - workload
     - 0.26 s
     - 32,923 cycles
   * - decay
     - 2.27 s
     - 295,760 cycles, 9 readouts
   * - stalls
     - 1.19 s
     - 169,735 cycles, 18 readouts
   * - forwarding_framing
     - 0.29 s
     - 39,286 cycles, 10 triggers, 3 readouts
   * - resets
     - 1.07 s
     - 156,411 cycles, 14 triggers, 7 readouts
   * - bist
     - 2.21 s
     - 298,090 cycles, 15 readouts
   * - registers, then arithmetic
     - 0.85 s
     - registers 32,661 cycles, 8 triggers; arithmetic 78,248 cycles, 15 triggers, 4 readouts
   * - clear_period, then clear_race
     - 6.33 s
     - clear_period 147,245 cycles, 12 readouts; clear_race 501,624 cycles, 53 readouts, widest model history 62
   * - peak
     - 0.22 to 0.34 s
     - 23,063 cycles, 2 triggers, 2 readouts
   * - meeting
     - 4.48 s
     - 467,613 cycles, 51 readouts, widest model history 12

Power window
------------

The counted SRAM access energy of the peak run's busiest 1,024 cycles is 131.980 mW on the drawing (91,818 to
99,403 ns) and 130.740 mW at the sweep's busiest, and the full sweep (103,190 to 110,775 ns) counts 130.55 mW.
Both spans went through the sign-off's power check, each with its own ``macro_mw``. The logic draws more while
drawing, so the drawing span is the busier by total power and is the sign-off's window, with ``macro_mw``
1.863 mW for a bank macro and 0.864 mW for the mask macro.

.. list-table::
   :header-rows: 1

   * - Release 2.2 layout (mW, typical corner)
     - Drawing span (sign-off)
     - Full decay sweep
   * - SRAM access
     - 131.978
     - 130.546
   * - Clock network
     - 7.267
     - 4.899
   * - Registers
     - 14.123
     - 8.167
   * - Combinational logic and outputs
     - 2.763
     - 0.879
   * - Whole block
     - 156.131
     - 144.49
   * - Static drop, ``VDD`` / ``VSS``
     - 0.705% / 0.766%
     - 0.676% / 0.743%
   * - Current per supply net, at the six taps
     - 130.11 mA, 20.75 to 22.85 mA a tap
     - 120.40 mA, 18.40 to 22.12 mA a tap

On release 2.1's layout the same windows gave 156.158 and 144.501 mW, with a drop of 0.703% / 0.765% and
0.676% / 0.741%, which leaves the chip grid 1.12% / 1.04% at 1.25 times the peak, against the 1.19% / 1.12%
that release 2.1's integration notes gave on the workload's busiest span. The filled bitmap is a transient: under
continued noise and decay the edge rows return to zero, so the full sweep over a bitmap with no empty word is an
upper bound for that case, and it lies below the drawing.

Release 2.1's targets against release 2.0 stay measured on the workload run (``make release-targets``), now with
release 2.1's span of that run added:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.2
   * - Power outside the SRAMs, whole workload window
     - 24.783 mW (target at most 21.066)
     - 14.006 mW
   * - SRAM power, whole workload window
     - 70.914 mW
     - 67.793 mW
   * - Power on the workload run's busiest span (173,240 to 180,825 ns)
     - 159.062 mW (release 2.0's own peak span)
     - 139.719 mW
   * - Placed standard cells without fill, decap and spares
     - 39,686 cells, 616,783.5 um2
     - 35,156 cells, 584,793.8 um2
   * - Buffers and inverters on tie nets
     - 986
     - 0

SRAM clock leads
----------------

The trim now runs the clock check itself on the routed database, takes each lead from the check's report, and
tries sizes of the leaf cells, places along the leaf's feed and leaves from other nets of the tree, never a delay
cell (runs/, the SRAM clock trim record). In the release run it converged in its first call, in three rounds
(7, then 1, then 0 of 14 outside 0.20 +/- 0.01 ns), and the second call after the hold repair changed nothing.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Release 2.1 (c3c4fe4)
     - Release 2.2
   * - bank 0 to bank 12
     - 0.194 to 0.209 ns
     - 0.195 to 0.208 ns
   * - mask
     - 0.201 ns
     - 0.200 ns
   * - layout of 4634ee7, bank 0
     - 0.168 ns
     - 0.204 ns with the new finish stage

Timing, clocks and the rest
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup, slow, ``func`` / ``shift``
     - +0.163 / +6.528 ns
     - +0.218 / +6.490 ns
   * - Hold, fast
     - +0.058 ns (mask SRAM ``A_DIN[7]``)
     - +0.068 ns (``shift``, ``reg_rst_n`` into its synchronizer), +0.072 ns in ``func`` (bank 0 ``A_DIN[0]``)
   * - Clock insertion and skew, slow / typical / fast
     - 1.806 / 0.402 ns at slow
     - 1.792 / 0.393, 1.178 / 0.272, 0.830 / 0.208 ns over 4,347 sinks
   * - Placed cells (sign-off), cell area
     - 35,553, 588,305 um2
     - 35,535, 588,206.7 um2
   * - Decap, spares
     - 6.01%; 93 groups, farthest flop 137.2 um
     - 6.01%; 93 groups, 372 cells, farthest flop 131.2 um
   * - Bench, coverage, mutants
     - 12 runs; 100% lines, 99.3% branches; 28 of 30, 18 of 20
     - 12 entries, 14 tests; 100% lines, 99.33% branches; 28 of 30, 18 of 20
   * - Gate-level runs, scan, four-state, equivalence, LVS, antennas
     - pass
     - pass (gatesim 24 of 24, 4,419 flops in 8 chains)

The worst setup path is now bank 8's SRAM read into ``bank_read_data[1]`` (+0.218 ns). The mask SRAM's data
inputs are no longer among the worst hold endpoints at the fast corner: the five worst of ``clk`` are SRAM data
inputs of banks 0, 3 and 12, a readout register, and the magnitude unit's input register behind the port
``fft_i[3]``, from +0.072 to +0.080 ns. The power check
took 334 s in the release run, with its window ending at 99,403 ns.

The breakdowns, cell count, tap currents and clock leads of these runs are in ``runs/data/release_2_2/``.

Release 2.2 is commit f5de32d. Later commits change documents, run records and the pending row's reason text
only.

Not run
-------

Dynamic drop and electromigration, the DRC's extra rules and the stricter antenna deck, the SRAMs' insides, and
``make classes`` on the release layout were not run. Power is taken at the typical corner without glitches. The
``meeting`` run does not run in the four-state simulation.
