Verification
============

The engine is checked at its ports by one self-checking testbench, ``density_engine_tb``, against a bit-exact reference model written from the interface specification. Neither was written from the RTL. The bench drives the FFT input, the readout's ``bmp_ready`` and the register port, and the model predicts every bin's level, row and trigger, every count of the bitmap, every register and every readout word. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first mismatch, its cycle, the step of the run and the expected and actual values.

Reference model
---------------

The package ``density_model`` holds the model. Its sizes follow from ``NUM_BANKS``, which is 13, and from the bank depth, which the define ``DENSITY_BANK_ROWS`` of each design description gives (8 in the base, 16 in the derivative), so the bitmap has 104 or 208 rows and a readout 6,656 or 13,312 words. The ID's depth field and the reset value of ROW_SCALE follow from the depth as the specification gives them.

.. list-table::
   :header-rows: 1

   * - Part
     - What it models
   * - Arithmetic
     - P = I x I + Q x Q, the leading one, the 33-entry log2 table computed from its definition, interpolation, dB = (L x 49321) >> 16, and the row with its signed difference and clamp
   * - Framing
     - Bin numbering, early and missing ``fft_last``, the unsynchronized state after ``rst_n``
   * - Bitmap
     - Segments of each bin, saturation at 65,535, the decay c - ceil(c / 2^k), readout words and their lanes, passes per segment and the bank and address of each row
   * - Registers
     - Reset values, writable bits, read-only and unlisted addresses, COMMAND side effects, counters, the periodic decay count and the BIST end state
   * - Bank work
     - Decay, readout and BIST requests in spectrum order, with the scheduling rules of the specification

Bank work starts at a spectrum boundary of the drawing, which the bench does not see. A request is known to start no earlier than the boundary that drawing may still be at when the request is raised, and no later than the boundary after the spectrum being accepted when the request is acknowledged. The model keeps one bitmap for each order of work and spectra inside these windows, and every readout word removes the candidates that it does not match. Spectra are held back until no request can start before them, then committed. The number of candidates is printed at the end of each run. In revision 1 a periodic decay has an exact boundary and adds no candidate. Revision 2 gives the restart of the period count a window, and the model keeps a candidate for each place of the restart in it (see Revision 2).

Testbench
---------

Both clocks run from time zero, ``clk`` at the period given by ``+period_ns`` and ``reg_clk`` at 20 ns with an offset, so that the phase between them sweeps through every run. Sign-off and the SRAM access count pass the period of the first clock of the design description, 7.407 ns in the base since release 2.0 and 8.333 ns in the derivative. Without the argument the bench falls back to 8.333 ns, the period of releases 1.0 and 1.1, as release 1.1's bench did. Both resets are low from time zero for 101 ns. The bench samples every output 0.1 ns after each rising edge of its clock, takes the transfers of that edge, checks, and drives the next inputs. It never reads an output before the third edge of a reset, so it does not depend on any start value. Random numbers come from a generator of the bench's own, seeded by ``+seed``, so a run repeats exactly in any simulator.

One bench serves both designs. The design description's bench defines name the top (``DENSITY_TOP``) and the bank depth (``DENSITY_BANK_ROWS``), and with neither the bench builds the base. Every run of the base runs in the derivative. Rows placed by a test keep their level at the reset scale (a row of the base becomes twice the row in the derivative), the full-range ROW_SCALE of the arithmetic and peak runs doubles (1.125 to 2.25 rows per dB), and the readout length, sweep length, BIST word counts and every watchdog and wait follow from the depth, so rows 104 to 207 are drawn, decayed and read out. Noise runs generate their segments in rows, so their passes per bin stay as in the base. The throughput run, which gives ``spectrum_cycles``, stays at the reset scale with every segment within NUM_BANKS rows, which the bench checks on the bins it sends.

A run can hold a second test. With ``+then=NAME +then_seed=N`` the bench runs test NAME once the first test has passed. Both resets go low again, every variable of the bench and the model takes its value of time zero, and the generator is seeded from N as ``+seed=N`` seeds it. The resets stay low until the clocks are back in the phase that they had at time zero, which is a common multiple of both periods (9.26 us at the 7.408 ns that the simulator makes of 7.407 ns), and the second test then releases them 101.3 ns later, as at time zero. The resets are therefore low for at least 181 ns, against the specification's 80 ns. Every register access then crosses between the clocks exactly as in the test's own run. The SRAMs keep their contents through the resets, as the specification says. Both chained second tests, arithmetic and clear_race, clear the bitmap by a sweep with DECAY_SHIFT 0 before they draw, and the fresh model takes the mask as unknown until a test writes it. Each test prints its own summary line with its length in ``clk`` cycles, and ``FIGURE cycles`` gives the length of the whole run.

These checks run in every cycle of every run:

- No control output is unknown: ``fft_ready``, ``bmp_valid``, ``bmp_last`` and ``trig_hit`` at each ``clk`` edge, ``reg_ack`` at each ``reg_clk`` edge.
- From the third edge of a reset on, ``fft_ready``, ``bmp_valid`` and ``trig_hit`` are low under ``rst_n`` and ``reg_ack`` under either reset. ``fft_ready`` rises within 8 cycles after ``rst_n`` rises.
- ``trig_hit`` is high in exactly the cycles 11 edges after the accepting edge of a spectrum's first violation with the trigger enabled, with ``trig_bin`` set to that bin. ``trig_bin`` changes only with ``trig_hit``.
- A readout word offered and not taken stays offered with the same data and ``bmp_last``. ``bmp_valid`` is never high without a readout request, a readout has 6,656 words and ``bmp_last`` is on the last one only.
- ``reg_ack`` rises only while ``reg_req`` is high and falls only after it, ``reg_rdata`` is stable while ``reg_ack`` is high, and an access away from resets takes 5 to 7 ``reg_clk`` cycles (a mask access may take longer).
- Every readout word matches the model, and every register read matches it where the bench reads it with the engine idle.

The bench changes settings and the trigger enable only while the input is idle, or in the middle of a spectrum well after its bin 0, so that the outcome is defined. Each run has a watchdog in ``clk`` cycles.

Runs
----

Each run is one entry of the bench's plus-arguments, with a fixed seed. The sign-off accepts at most twelve entries, so two entries chain two tests each (see Testbench): ``+test=registers +seed=9 +then=arithmetic +then_seed=10`` and ``+test=clear_period +seed=11 +then=clear_race +then_seed=12``. The tables below list the tests by their own plus-arguments. The ``meeting`` run and its cases are described under Meeting cases. With the ``peak`` run that makes twelve entries.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Covers
     - Figures
   * - ``+test=throughput +seed=1``
     - Twelve spectra back to back with every segment at most NUM_BANKS rows and no other work. The mean cycles per spectrum from the third bin 0 to the twelfth must not exceed 512. Then a readout compared with the model, and the counters.
     - Throughput; Trace segments
     - ``spectrum_cycles``
   * - ``+test=trigger +seed=2``
     - Mask of a quarter dB around a base spectrum. Violations above and below with the trigger disabled, then enabled: first violation only, at bin 0, at bin 255, none, short spectra back to back, violations with the row FIFO full and during a readout held by ``bmp_ready``. TRIGGER_COUNT, LAST_TRIGGER and clear_counters.
     - Mask trigger; Settings in flight
     - ``trigger_latency`` (cycles from the accepting edge to ``trig_hit``, from spectra started on an idle input)
   * - ``+test=workload +seed=3``
     - Broadband noise whose segments span one to three whole passes of NUM_BANKS rows, decay sweeps every second spectrum and a readout during the traffic, with the trigger on. Compared with the model by a final readout. Its window gives the activity for power, and sign-off takes its busiest 1,024 cycles (see SRAM access count).
     - Throughput; Persistence decay; Readout; R3
     - ``workload_start_ns``, ``workload_end_ns``
   * - ``+test=decay +seed=4``
     - Counts 1 to 8 and a pixel driven past 65,535 by one-bin spectra, then sweeps at k = 15, 3, 1, 15 around 2^15 and 0, each compared word by word. FRAMING_ERRORS saturates on the way. Periodic sweeps counted from the DECAY_PERIOD write, and DECAY_SHIFT taken when a sweep starts.
     - Persistence decay; Trace segments; R1
     -
   * - ``+test=stalls +seed=5``
     - Back-to-back input with full-height segments, so the row FIFO stays full, while a decay sweep and a readout start. ``bmp_ready`` low for 5,000 cycles, then sparse. A second request for pending work, decay and readout pending together in either order of request, a request during a running readout and sweep. Inputs that raise valid only after ready and ready only after valid.
     - Scheduling of bank work; Streams; R3
     -
   * - ``+test=forwarding_framing +seed=6``
     - Rows 5, 7, 8, 8, 7 in columns 3 to 7 of every word, repeated in other bank rows and with three input timings, and spectra of one-row steps. Early, late and missing ``fft_last``, ``fft_last`` on bin 0, with a mask that marks bin 5. ``rst_n`` while bin 100 is offered, the rest of that spectrum discarded, STATUS.synced, and the mask kept through the reset.
     - Spectrum framing; Resets; R4, R7
     -
   * - ``+test=resets +seed=7``
     - Each reset alone and both together, 80 ns long, starting in each of 12 ``reg_clk`` cycles of a transfer (a REF_LEVEL write, a mask write, a mask read), followed in the next cycle by a read of ID that must be acknowledged within 16 cycles. The written word is whole, old or new as the reset rules allow. A sweep at the reset DECAY_SHIFT. Each reset alone and both together in traffic with a readout, the trigger and a mask write running, each followed by an access and bins in the first cycle. ``rst_n`` alone and both resets while readout words wait for a slow receiver, then a readout through a slow receiver compared with the model, which keeps the bitmap because a readout changes no count.
     - Resets; Register port; Readout; R6
     -
   * - ``+test=bist +seed=8``
     - A passing run from idle that leaves every count and mask word at zero, BIST_INJECT on banks 0, 7 and 12 and on the mask with only that SRAM flagged, a run with the enable bit clear. BIST requested in the middle of a spectrum: the input stops after its ``fft_last`` and takes no bin until STATUS shows the run done. BIST and readout requested together, and a mask write during a run. ``rst_n`` in the middle of eight runs, at four consecutive ``clk`` offsets from the last release in an ascending and in a descending element, then STATUS and BIST_STATUS at 0, a readout and a read of the whole mask. Every bank and the mask must hold solid backgrounds that change at most once along their word addresses. Last, BIST_INJECT on each bank that the first phase leaves out (banks 1 to NUM_BANKS - 2 but 7), one BIST each with only that bank flagged, since every bank decodes the select on its own.
     - Memory BIST; Resets; R8
     -
   * - ``+test=registers +seed=9``
     - Reset values of every register, the first read within 16 cycles, read and write of four patterns in every register, reserved bits, read-only registers, unlisted addresses and their aliases. The whole mask written and read back. A mask write racing bins accepted back to back, with every other bin on its limits. Counters, clear_counters, and ``rst_n`` restoring every register but not the mask. A master that keeps ``reg_req`` high for 1 to 12 ``reg_clk`` cycles after it sees ``reg_ack``.
     - Register map; Settings in flight; Resets
     -
   * - ``+test=arithmetic +seed=10``
     - Corner bins (P = 0, 1, 2^35, powers of two, extreme negative parts) and random bins under eight REF_LEVEL and ROW_SCALE pairs, with a setting written in the middle of a spectrum that must apply from the next one, compared by readouts. Mask compares at dB = upper, upper + 1, lower and lower - 1.
     - Power and log; Row; Mask trigger; Settings in flight
     -
   * - ``+test=peak +seed=13``
     - The specification's peak workload, at the workload run's settings. One spectrum of axis-aligned bins alternating between rows 0 and 103 fills the bitmap, every segment after the first drawing all 104 rows in eight whole passes. Its readout must match the model and hold a count in every word, and the mask is loaded while it runs. Then five noise spectra of random phase arrive back to back, with every segment exactly one pass of NUM_BANKS rows, so that every bank does a read-modify-write in every pass. DECAY_PERIOD = 3 puts the first periodic sweep (DECAY_SHIFT = 3) after the third spectrum, over a bitmap with no empty word, and a readout requested in the fourth runs with the noise still arriving. The bench checks the segment spans of both kinds of spectrum before it sends them.
     - Throughput; Persistence decay; Readout; review rows V1 and V2
     - ``peak_noise_start_ns``, ``peak_noise_end_ns``, ``peak_sweep_after_ns``, ``peak_sweep_before_ns``

Every run also prints ``FIGURE cycles``, its length in ``clk`` cycles. Review rows R2, R5 and R9 concern the floorplan, the constraints and hold buffering, and are covered by the layout and timing checks, not by this bench.

The peak run's figures are times of accepted bins, in ns, which bound its two busiest spans for the power window. ``peak_noise_start_ns`` is the first noise bin. The sweep must start after the last bin of the third spectrum (``peak_sweep_after_ns``). It stops the drawing, so the input stalls once the row FIFO is full, and the stall runs from the last bin accepted before it (``peak_noise_end_ns``) to the first after it (``peak_sweep_before_ns``), which needs a row drawn after the sweep. Only ``peak_sweep_after_ns`` and ``peak_sweep_before_ns`` follow from the specification. On release 2.1's RTL the banks draw from 13 cycles after ``peak_noise_start_ns`` to 2 cycles after ``peak_noise_end_ns``, and the sweep's 1,024 cycles of accesses follow at once, ending one cycle before ``peak_sweep_before_ns``. The noise avoids rows that no bin reaches at these settings (row 100), and uses small pairs of I and Q near the floor, where truncation of a random phase would move the row. The filled bitmap is a transient, so later sweeps are not expected to write every word.

Revision 2
----------

Revision 2 of the specification is the main line. Release 1.1 built it from patches to the RTL, model, testbench and design description, which make applied to copies in the build folder. For release 2.0 these patches were applied once to ``rtl/``, ``model/``, ``tb/`` and ``design.json`` and then removed, so the committed bench is revision 2's and equals the copy held by the sign-off lock. Release 1.1's own files stay in its commit.

The model restarts the period count in a window: from the spectra that drawing has certainly passed when the request of a DECAY_PERIOD write or a clear goes out, to the spectra accepted when its acknowledge is seen. Each candidate bitmap keeps its own period count. The spectrum that meets the restart may count toward the running period, toward none (at most one spectrum for each restart) or toward the new one, as the specification allows, and a sweep is due only in the candidates whose count completes a period. A pending sweep is never cancelled, and ``rst_n`` restarts the count. The ID is checked at 0x44450D02.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Covers
   * - ``+test=clear_period +seed=11``
     - ID reads 0x44450D02. Clears at the start of a period of three, after one and after two spectra, each followed by a readout against the model. A clear while a requested sweep waits for an open spectrum's end, with STATUS.decay before and after, and while a periodic sweep is held behind a readout with ``bmp_ready`` low. A clear and a DECAY_PERIOD write back to back, quiet and in traffic, in both orders. DECAY_PERIOD = 1 with a clear in traffic. ``rst_n`` in reg_clk cycles -1 to 5 of the clear's transfer, then the count from the DECAY_PERIOD write after it. COMMAND = 0x9 (decay and clear in one write) with the engine idle and one spectrum of a period of two drawn: the requested sweep runs before the next spectrum and the periodic one after the second. After each clear in traffic, SPECTRUM_COUNT and FRAMING_ERRORS lie in the range of the clear's window.
     - Persistence decay; Register map (ID, COMMAND); Resets; review rows E1, E2 and E3
   * - ``+test=clear_race +seed=12``
     - A clear as a period of 2 and of 1 ends: the last bin of the completing spectrum is offered 30 cycles before the clear's request, 12 to 2 cycles before it (twice, from random phases) and 12 cycles after it. A readout tells the outcome. A spectrum that counts toward the new period must also count in SPECTRUM_COUNT after the clear. At 7.408 ns with seed 12 the period of 2 ended 10 times in the running period, twice in none and 12 times in the new one, and the period of 1 ended 22 times in the running period (the same as the new one there) and twice in none. Then five clears among 40 one-bin spectra, which are drawn two in every four cycles, with a period of 20 (see Tightened checks).
     - Persistence decay, the restart window; review row E1

When revision 2 was written, both testbenches were run against both RTL versions by the sign-off's bench build (Verilator, the same options):

- The release 1.0 bench fails all 10 runs on the revision 2 RTL, at the first ID read (``BENCH FAIL decay (start): ID reads 44450d02 after reset, model 44450d01``).
- The revision 2 bench fails all 12 runs on the release 1.0 RTL at the ID read. With only its ID expectation set back to revision 1, in a scratch copy, the ten release 1.0 runs pass and both new runs fail on the clear: ``BENCH FAIL clear_period (clear after 1 of 3 spectra): readout word 1826 (row 28, columns 136 to 139) is 0000000000010001, model 0000000000000001`` and ``BENCH FAIL clear_race (clear as a period of 2 ends, last bin offered 12 cycles after the request): readout word 1598 (row 24, columns 248 to 251) is 0001000100000000, model 0000000000000000``.
- The revision 2 bench passes all 12 runs on the revision 2 RTL, in 9.9 s of simulation before the COMMAND = 0x9 phase was added (clear_period 0.8 s, clear_race 2.8 s). With that phase, a Verilator build of our own outside the sign-off took 12.8 s for the 12 runs (clear_period 1.4 s). On the release 1.0 RTL the phase alone fails (``readout word 3251 (row 50, columns 204 to 207) is 0001000000000000, model 0000000000000000``), and so does a scratch mutant whose clear cancels a decay requested in the same write. Coverage stays at 100% of lines and 99.7% of branches, and the mutants at 28 of 30 and 18 of 20 with the same four survivors. None of the drawn mutants lies in the period logic, so none was caught first by the new runs. Three mutants of our own were tried in scratch copies: a clear that cancels a pending sweep is caught by clear_period, a restart 24 cycles late by clear_race, and a meeting spectrum always counted toward the running period passes, as the specification allows.

Known weaknesses of the revision 2 runs, as release 2.1 left them. Release 2.2 closes the third and fourth and narrows the first (for a clear) and the fifth (see Tightened checks and Meeting cases). The section Weaknesses that remain says what is still open.

- The cycle of the access is not visible at the ports, so a restart a few cycles late but still before the acknowledge passes. Only a restart after the acknowledge is caught.
- The outcome "toward no period" depends on timing. Seed 12 shows it, but a design that never gives it passes, as the specification allows.
- A periodic sweep that meets a requested sweep pending at the same boundary, and a DECAY_PERIOD write cut by ``rst_n``, are not modelled and not driven.
- The window of a restart is taken never to start before spectra that the model has already committed. The runs avoid the one case that breaks this, a whole spectrum completed behind a held readout before the request.
- After a clear in traffic the lower bound on FRAMING_ERRORS is looser than it could be, and the model's ``period_phase`` is still updated but no longer read.
- The new runs read the bitmap, so like the other bitmap runs they do not run in the four-state simulator.

Meeting cases
-------------

The specification gives the outcome where the periodic decay meets other work or a reset (Persistence decay, and Resets during a DECAY_PERIOD write or a clear). The run ``+test=meeting +seed=14`` drives each of them and compares every outcome with the model, by register reads and by a readout after each case.

A periodic sweep and a requested one that meet at one boundary are one pending sweep. The model gives each requested sweep the boundary from which it was certainly pending before any sweep there started, which is the spectrum after the one being accepted at its acknowledge, or a boundary that the bench knows. A periodic sweep due in a candidate where the requested one has started at the same boundary joins it, and the requested sweep may follow the periodic one as a second sweep only where it may have arrived once that sweep had started. The run draws the same rows three times first, so that counts of three and more tell one sweep from two with DECAY_SHIFT 1.

- Periodic sweep due on a pending requested one. With a period of 2 and one spectrum drawn, COMMAND.decay is performed while the next spectrum is open, and STATUS shows the sweep pending. The spectrum then completes the period, and the readout shows one sweep.
- Requested sweep on a pending periodic one. A readout requested in the spectrum that completes the period runs first and is held by ``bmp_ready`` low, so the periodic sweep waits. COMMAND.decay is performed then, STATUS shows readout and decay, and the readout after shows one sweep.
- Each reset alone and both together, 80 ns long, falling 7 ns after each of ``reg_clk`` edges 0 to 7 of a DECAY_PERIOD write (of 1) and of a clear, 48 cuts in all. Before each cut DECAY_PERIOD is 2 with one spectrum drawn, and a requested sweep is held pending by an open spectrum of 12 bins. The first access that the master may make after the reset reads DECAY_PERIOD or SPECTRUM_COUNT, which tells whether the transfer was kept, and the next reads STATUS. The open spectrum is then ended, or after ``rst_n`` a new one is drawn, and one more spectrum shows the period count in a readout, followed by the counters.

With seed 14 the cuts gave these outcomes. The edge counts from the request, and a transfer is acknowledged 5 to 7 edges after it.

.. list-table::
   :header-rows: 1

   * - Reset
     - DECAY_PERIOD write
     - Clear
     - Pending sweep
   * - ``rst_n`` alone
     - Served after the reset from edges 0 to 2 (DECAY_PERIOD reads 1), acknowledged before it from edges 3 to 7 (reads 0)
     - The same split, counters at 0 in every case
     - Dropped in all 16 cuts
   * - ``reg_rst_n`` alone
     - Performed in all 8 cuts, acknowledged from edge 4 on
     - Performed in all 8 cuts, counters cleared and the count restarted
     - Kept in all 16 cuts, and it ran at the end of the open spectrum
   * - Both together
     - DECAY_PERIOD reads 0 in all 8 cuts
     - Counters at 0 in all 8 cuts
     - Dropped in all 16 cuts

``reg_rst_n`` never cut a transfer before it reached the core. The port side takes the request at the first ``reg_clk`` edge after ``reg_req`` rises, and the synchronized reset acts two edges later, so the held request has already crossed. The outcome "not performed" that the specification allows is therefore never seen, and the bench accepts both.

Cases that no port can tell apart:

- ``rst_n`` alone during a clear. The reset clears the counters and restarts the period count with DECAY_PERIOD at 0, so a clear performed before the reset, one served after it and one performed both times leave the same state, unless an event is counted between the release and the served access. The run sends no bin until the access has completed.
- ``rst_n`` alone during a DECAY_PERIOD write that is served after the reset. Whether the write was also performed before the reset cannot be seen, since the reset undoes it.
- ``rst_n`` alone during a write acknowledged before the reset, against a write never performed. Both leave DECAY_PERIOD at 0.
- Both resets. Whether the write or the clear was performed before the reset cannot be seen.
- The order in which a periodic and a requested sweep joined. Both orders give one sweep.

We tried two faults of our own in scratch copies of the RTL (see Tightened checks for the table). A periodic sweep that falls due on a pending requested one and adds a second sweep fails the first phase (``readout word 662 (row 10, columns 88 to 91) is 0000000000000000, model 0001000000000000``). A requested sweep kept through ``rst_n`` fails at the first cut (``RESET_CORE in reg_clk cycle 0 of a DECAY_PERIOD write: register 003 reads 00000001, model 00000000``). Every other run of the bench passes on both, and so does every run of the release 2.1 bench.

Tightened checks
----------------

Release 2.2 tightens three checks of the clear's window and adds a phase at the end of clear_race. The stimulus of every other test is unchanged, and their figures are the same as in release 2.1.

- The place of the restart against SPECTRUM_COUNT. After each clear in traffic the bench reads SPECTRUM_COUNT, which counts the spectra drawn after the clear, and so knows how many were drawn before it. A spectrum not counted after the clear never counts toward the new period, and one counted after it does, unless the clear met it. The clear meets the spectra drawn in the cycle of the access or the next, at most two since a spectrum takes at least one bank pass, and they count toward the running period or none. The model keeps only the candidates whose restart lies in that range. This holds for a clear only, since no port shows the cycle of a DECAY_PERIOD write.
- Clears among one-bin spectra. Five clears fall among 40 one-bin spectra, each in a row of column 0 of its own, with a period of 20 written before them, so that the new period ends once inside the run and the readout shows the spectrum after which its sweep ran. For each clear the readout narrows the restart to two neighbouring places, since a spectrum at the restart that counts toward the running period and one that counts toward none leave the same bitmap. With seed 12 these lie at the lower end of the range for two clears, in its middle for one and at its upper end for two, as the pair of bank passes falls against the access.
- A restart asked with committed spectra that may not be drawn. The model commits every accepted spectrum when a readout starts, so with a readout held by ``bmp_ready`` a whole short spectrum can be committed before it is drawn. A restart requested then has no window that the model can give, and the bench now fails with ``testbench: restart requested with spectra ... committed to the model and maybe not drawn``. No run does this. A scratch copy of the bench that holds a readout behind three spectra of 8 bins and then requests a clear fails with that message. The spectra that drawing has certainly passed now also count every spectrum accepted before the engine was last seen idle or reset.
- FRAMING_ERRORS after a clear in traffic. The bench counts the framing errors of every spectrum in acceptance order. After the clear, FRAMING_ERRORS must lie between the errors of the spectra accepted after the acknowledge and those of the spectra accepted after the start of the window, where release 2.1 took every spectrum of the window as a possible error and left out the spectra accepted between the acknowledge and the end of the transfer.

The faults below were made in scratch copies of the RTL and run through every entry of the release 2.1 bench and of this bench. A late restart delays the pulse that restarts the period count by the given number of ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Fault
     - Release 2.1 bench
     - Release 2.2 bench
   * - Restart 2 cycles late
     - passes
     - passes, since the clear still meets at most two spectra
   * - Restart 4 cycles late
     - passes
     - fails in clear_race: ``clear among one-bin spectra, 8 cycles after the first is offered: period count restarted away from the clear, which met spectrum 96: restart 220 lies at place 197 to 198 in every candidate, outside 191 to 196``
   * - Restart 8 cycles late
     - passes
     - fails in clear_race at the same phase
   * - Second sweep when a periodic sweep falls due on a pending requested one
     - passes
     - fails in meeting
   * - Requested sweep kept through ``rst_n``
     - passes
     - fails in meeting

Release 2.2 results
-------------------

The RTL is release 2.1's, unchanged. We ran the sign-off's checks on the release 2.2 bench:

- ``signoff run signoff/density_engine.toml --only design,bench,coverage,mutants`` on the merged bench passes the design check (14 of 14 items, twelve entries) and the bench (16 of 16 items). Coverage is 733 of 733 lines and 298 of 300 branches (99.33%), the same two branches as in release 2.1. The mutant check catches 28 of 30 over all modules and 18 of 20 in control logic, with the same four survivors as release 2.1 (19, 20, 103 and 108), after setting aside mutants 1 and 10 as before. Mutant 8 (``reg_req`` stuck at 0 where ``served`` is held) is caught in the chained registers entry, and no drawn mutant lies in the period logic, so the meeting run catches none of them first. The release run (runs/, the release 2.2 record) gave the same figures, with every run also passing on the synthesized and the final netlist from three random starts and from all ones (gatesim, 24 of 24).
- Each chained test was also run alone with ``+verbose``, which prints every accepted bin, every phase and every register window with its ``clk`` cycle. The output of each test in its chained run is the same, line for line, as in its own run.

.. list-table::
   :header-rows: 1

   * - Entry
     - Result
     - Simulation wall time
     - Per test
   * - throughput
     - pass
     - 0.11 s
     - 14,394 cycles, ``spectrum_cycles`` 512.0
   * - trigger
     - pass
     - 0.62 s
     - 50,334 cycles, 18 triggers, ``trigger_latency`` 11
   * - workload
     - pass
     - 0.26 s
     - 32,923 cycles, ``workload_start_ns`` 60,614, ``workload_end_ns`` 193,634
   * - decay
     - pass
     - 2.27 s
     - 295,760 cycles, 9 readouts
   * - stalls
     - pass
     - 1.19 s
     - 169,735 cycles, 18 readouts
   * - forwarding_framing
     - pass
     - 0.29 s
     - 39,286 cycles, 10 triggers, 3 readouts
   * - resets
     - pass
     - 1.07 s
     - 156,411 cycles, 14 triggers, 7 readouts
   * - bist
     - pass
     - 2.21 s
     - 298,090 cycles, 15 readouts
   * - registers, then arithmetic
     - pass
     - 0.85 s
     - registers 32,661 cycles, 8 triggers. arithmetic 78,248 cycles, 15 triggers, 4 readouts. The same alone
   * - clear_period, then clear_race
     - pass
     - 6.33 s
     - clear_period 147,245 cycles, 12 readouts. clear_race 501,624 cycles, 53 readouts, widest model history 62. The same alone
   * - peak
     - pass
     - 0.22 to 0.34 s
     - 23,063 cycles, 2 triggers, 2 readouts, ``peak_noise_start_ns`` 91,722, ``peak_sweep_before_ns`` 110,783
   * - meeting
     - pass
     - 4.48 s
     - 467,613 cycles, 51 readouts, widest model history 12

The wall times above are from a run of the eleven entries before the peak run joined them, bound to four processors, where the sign-off gave ``rtl_simulation_s`` of 16.9 s. With all twelve entries the release run gave 28.1 s, with eight processors shared among the sign-off's checks, against the 40 s of the design description. clear_race grew by 47,605 cycles for its new phase. The other tests give the figures of release 2.1. The bench does not run in the four-state simulator.

Release 3.0 results
-------------------

The bench runs on both designs. In the release run (runs/, the release 3.0 record) every entry passed on the RTL and, from three random starts and from all ones, on both netlists of each design (gatesim 24 of 24 in each). The derivative's twelve entries took 36.5 s of simulation together, beside the base's sign-off, and the base's 16.4 s. Release 3.1 changes no RTL, bench or model. Its release run (runs/, the release 3.1 record) gave the same verdicts and figures of bench, coverage and mutants in both designs, with the same survivors, and the derivative's entries took 27.7 s of simulation and the base's 19.9 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
   * - ``spectrum_cycles``, ``trigger_latency``
     - 512.0, 11
     - 512.0, 11
   * - Lines, branches
     - 100%, 300 of 302 (99.34%)
     - 741 of 741, 300 of 302 (99.34%)
   * - Mutants over all modules, in control logic
     - 26 of 30, 18 of 20 (bar 26 and 14)
     - 29 of 30, 18 of 20
   * - Survivors
     - 7, 11, 19, 20; 103, 108
     - 0; 92, 103
   * - Longest entry
     - clear_period then clear_race, 649,124 cycles
     - the same, 1,172,490 cycles

The depth parameter changed the RTL's text, so the mutant draws changed and are numbered afresh. The two branches left are those of release 2.2.

.. list-table::
   :header-rows: 1

   * - Design, mutant
     - Change
     - Why no port shows it
   * - base 7
     - ``memory_bist``: ``mask_take`` stuck at 1 in the mask SRAM's BIST enable
     - The mask SRAM is enabled in every cycle of a BIST run, which adds reads of the held BIST address that the compare does not take; ``make mutant-trace`` shows the added reads and no change at any port
   * - base 11
     - bank 9's forward gate: test enable stuck at 1
     - The gate stays open, so bank 9's forward register loads on every edge of its bank gate. It loads new values, but it is read only in the beat after a hit write, which loads it in both designs; ``make mutant-trace`` shows no change at any port or SRAM
   * - base 19, 103, 108
     - resets taken away (``bist_start``, bank 1's ``read_pending``, ``access_request``)
     - As in release 2.2: only the register itself differs, in the first cycle of a reset
   * - base 20
     - bank 12's ``request_write`` stuck at 1 in ``write_back``
     - As in release 2.2: extra SRAM accesses that change no count
   * - derivative 0
     - ``bitmap_readout``: ``issue_valid`` without reset
     - ``readout_read`` is low in reset and the readout's gate is open, so the register empties within five edges, before the synchronized reset ends
   * - derivative 92
     - ``frame_scheduler``: ``slot_decay`` inverted
     - The write beats repeat the read beat through ``held_decay``, which loads the inverted value, so every write sees the right one; read and idle beats do not use it
   * - derivative 103
     - ``frame_scheduler``: ``beat_write`` set on readout beats
     - A bank writes only on an update beat, and readout beats never update

For the derivative's survivors a scratch copy of the mutant check's design with a digest of every output in every ``clk`` and ``reg_clk`` cycle, ``bmp_data`` while ``bmp_valid`` is low included, and of every SRAM access, ran all twelve entries with no mutant and with each of 0, 92 and 103: all 48 runs passed and every digest matched. Mutant 18 of the derivative's first draw, bank 1's BIST_INJECT decode stuck at 0, showed in BIST_STATUS, and the bist run's new phase catches it in both designs.

The base's survivors 7 and 11 got the same comparison in release 3.1, by ``make mutant-trace``. Each mutant is a patch under ``tests/mutants/`` applied to a copy of the RTL, and the target checks in the elaborated design that the patch changes only the instance that the sign-off's mutant names. Every bench entry runs as the sign-off runs it, twice without a mutant and once with each, with a monitor bound into the top (every output at every ``clk`` edge) and into every SRAM macro (every access with its address, data, mask and read data). The two runs without a mutant must agree line for line.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outputs
     - SRAM accesses
   * - base 7
     - the same in all 12 runs
     - the same in 11 runs; in the bist run the mask SRAM gains 91,096 reads from cycle 910 on, and every access of the design without the mutant stays at its own cycle with its own data
   * - base 11
     - the same in all 12 runs
     - the same in all 12 runs

So mutant 7 costs power during BIST only (about two extra mask reads a frame, estimated at 1.8 mW and not measured) and mutant 11 costs the power of bank 9's forward register loading on every bank-gate edge. ``make mutant-trace-case`` runs mutant 0 of the base's draw, which the sign-off catches, on the throughput run, and passes only if the comparison sees it change an output (``reg_rdata`` at cycle 334). That mutant passes the bench from a zero start, because the sign-off catches it from its all-ones start, which the comparison's simulator does not offer. The full comparison takes about 50 s on three threads (runs/data/release_3_1/mutant_trace.txt).

Revision 3
----------

Revision 3 adds CONTROL.single_shot to the derivative alone, as its release 3.2 change eco1 (see the interface specification, Single-shot trigger). Like revision 2 in release 1.1, it lives in patches under ``eco/`` that make applies to copies of the RTL, model, bench, specification and design description in the ECO's build folder (``make DESIGN=density_engine_1k eco-src``). The committed ``rtl/``, ``model/`` and ``tb/`` stay revision 2, which the base builds. The model and bench patches were written from the patched specification, by someone other than the author of the RTL patch.

The model holds CONTROL as two bits and steps each ``clk`` edge in one place: a read and the compare take the values from before the edge, the clear is decided by the single_shot value from before the write, and a CONTROL write at the edge of a clear wins. The ID's revision byte is 3 at 16 rows a bank (0x44454D03) and 2 at 8 rows.

The run ``single_shot`` (seed 15) follows the trigger run in its entry (``+test=trigger +seed=2 +then=single_shot +then_seed=15``), so the derivative keeps twelve entries. Its cases:

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
   * - One trigger per arm
     - Three arms over runs of violating spectra, checking the ``trig_hit`` pulses, TRIGGER_COUNT, LAST_TRIGGER and CONTROL after each
   * - Bins 255 and 0 (review row K1)
     - Violations at bin 255 of one spectrum and bin 0 of the next, accepted 1, 2 or 3 cycles apart, with CONTROL polled throughout
   * - No access between (K2)
     - The same at 1 and 2 cycles apart, with no register access until two more violating spectra have passed
   * - CONTROL write about a raise
     - Writes of 3, 0, 1 and 2 at each ``clk`` edge from four before to four after a raise, with a second violation at the edge after the raise (36 probes)
   * - Other addresses (K6)
     - Reads and writes of 12 other addresses, whose data holds the complement of the CONTROL bits, after each CONTROL setting, with CONTROL read back after each
   * - Resets while armed
     - ``reg_rst_n`` while armed, ``reg_rst_n`` in ``reg_clk`` cycles 0 to 7 of a CONTROL write (all or nothing), ``rst_n`` alone and both together, each followed by a CONTROL access in the first cycle allowed
   * - Re-arm
     - A new arming write after each trigger, single_shot clear staying armed, single_shot set while armed, violations while disarmed, and an arm with no violation
   * - CONTROL read about a clear
     - Reads at each edge from two before to four after a raise: 3 up to and at the clear's edge, 2 after it, with ``trig_hit`` still low

The timed cases need the ``clk`` edge at which the core performs an access, which no port shows. The bench learns it at the ports: with single_shot clear, a CONTROL write sets trigger_enable while one-bin spectra, each violating, reach the compare stage at every other edge, and two such trains one edge apart place the write to the edge. Every timed request is raised on a ``reg_clk`` edge at least 1.5 ns from any ``clk`` edge, and the bench checks the ``clk`` edge count at which the request is taken. The offset found is 4 ``clk`` edges, and it is learned again after the sweeps and must not move. For a write of 3 about a raise the outcomes are one trigger and CONTROL reading 2 for a write before the raise, two triggers and CONTROL 2 for a write at the raise's edge (the write re-arms, and the second violation triggers and clears again), and one trigger with CONTROL 3 for a write after it.

The bench and model were run against both RTL versions. On the revision 3 RTL every entry passes (``signoff run signoff/density_engine_1k_eco1.toml --only design,bench``, 28.3 s of simulation). On the revision 2 RTL every entry fails at its first ID read, and with that check relaxed in a scratch copy each of the eight cases fails on its own, with extra ``trig_hit`` pulses or CONTROL reading 1 or 0 where 3 or 2 is due. Only the edge calibration passes there, as it uses revision 2 behaviour. Eight faulty single-shot designs written from the specification on the revision 2 RTL in a scratch copy each fail the run:

.. list-table::
   :header-rows: 1

   * - Faulty design
     - Cases that fail
   * - Clear taken from ``trig_hit`` (K1)
     - one trigger per arm, bins 255 and 0, no access between, write about a raise, re-arm, read about a clear
   * - No clock edge for the clear (K2)
     - all
   * - No hold multiplexer on single_shot (K6)
     - all
   * - The clear wins over a CONTROL write
     - write about a raise
   * - The clear decided by the written single_shot
     - write about a raise
   * - A read returns the value after the clear
     - read about a clear
   * - The clear one edge late
     - bins 255 and 0, no access between, write about a raise, re-arm, read about a clear
   * - single_shot not reset by ``rst_n``
     - resets while armed

In the release 3.2 run (runs/, the release 3.2 record) the ECO's sign-off passed the bench on the patched copy in 29.1 s of simulation, gatesim 24 of 24 on both netlists of the ECO, and the unknown-output check with revision 3, while the main lines' benches took 15.0 s (base) and 27.8 s (derivative) with release 3.1's verdicts, coverage and mutants. On the patched copy the sign-off's coverage gives 745 of 745 lines and 301 of 303 branches (the two of release 3.0), and its mutant check catches 29 of 30 and 18 of 20, with release 3.0's survivors 0, 92 and 103 (see Mutants). No mutant of the default draw falls in the single-shot logic. With ``--seed 2`` the draw held single_shot at 0, which the registers run caught (29 of 30 and 19 of 20), and ``--seed 3`` gave 28 of 30 and 19 of 20, with survivors in older bank and scheduler logic that were not traced.

Readings and weaknesses of the revision 3 run:

- The calibration reads "applies to bins that reach the compare stage after the write" as exact to the edge, although Settings in flight leaves the order free for bins in flight. The RTL gives it exactly.
- The calibration and the read probes depend on the same learned edge, so a design that moved both the write's effect and the clear by the same edge could pass.
- The write and read probes use one-bin spectra ended early by ``fft_last`` (each a framing error), not bins 255 and 0. The bins 255 and 0 cases use untimed accesses.
- The specification does not give the edge at which TRIGGER_COUNT and LAST_TRIGGER change, so the bench checks them only after each case.
- Not driven: ``rst_n`` between a raise and its ``trig_hit``, ``rst_n`` cutting a CONTROL write, and timed requests near a ``clk`` edge.
- The model ties revision 3 to the 16-row depth, since only the derivative has it.

Weaknesses that remain
----------------------

- A DECAY_PERIOD write gives no port a sign of its cycle, so its restart is still checked only against its window, and a restart a few cycles late but before the acknowledge passes. For a clear, a restart late enough to meet a third spectrum fails, and one 2 cycles late passes.
- The outcome "toward no period" depends on timing, and a design that never gives it passes, as the specification allows.
- ``reg_rst_n`` never cut a transfer before it reached the core, so the outcome "not performed" is allowed by the bench but never seen.
- The idle wait of the bench takes the engine as idle when STATUS shows no work more than 320 cycles after the last bin was accepted. Rows queued behind one sweep can make the next sweep due a few cycles after it ends, so STATUS can read idle between the two. The new phases wait until STATUS still reads idle after another 320 cycles. The older tests keep the first wait, because the workload's power window is given in ns and depends on its timing.
- FRAMING_ERRORS counts an error at an event that the specification does not place in time, so its bounds after a clear in traffic still span the clear's window.
- The model's ``period_phase`` in the register model is still updated but not read.
- The meeting run reads the bitmap, so like the other bitmap runs it does not run in the four-state simulator.
- In the derivative, resets during BIST change the background only at low bank pairs, so the upper half of each bank (address bit 9) is checked only by complete BIST runs, and no directed case makes forwarding depend on address bit 9 alone.
- The derivative's bench took 36.5 s of the 40 s in the release run, so a new run must find its time in the bench's own cost.

Four-state check
----------------

``make check-x`` runs a short bench of its own, ``checks/x_after_reset.sv``, in the four-state simulator on the RTL and on the final netlist, with every register and SRAM word unknown at the start. ``clk`` runs at 7.407 ns and ``reg_clk`` at 20 ns, and both resets are low for their minimum of 80 ns and released together. The bench then checks that ``fft_ready`` rises within 16 cycles, reads ID (the revision byte must be 2), loads four mask words, enables the trigger, sends a framing bin and a short spectrum with one violation, and reads the bitmap out with ``bmp_ready`` toggling. ``fft_ready``, ``bmp_valid``, ``bmp_last`` and ``trig_hit`` are sampled at every falling ``clk`` edge and ``reg_ack`` at every falling ``reg_clk`` edge from the third edge on. The check passes only on ``X AFTER RESET PASS``, with one trigger at bin 2 and a readout of 6,656 words. ``scan_out`` is left out, since in functional mode it shows the last register of its chain, which can hold SRAM data that no reset clears. The testbench itself is not run from an unknown start, because a decay sweep subtracts an unknown count from itself and the bitmap stays unknown. The command line is in ``tools/``.

SRAM access count
-----------------

Sign-off's power analysis weighs the SRAMs' access energy by the product of their enable pins' duties and finds about a third of it (runs/, the SRAM access energy record). ``make macro-power`` therefore runs ``+test=workload +seed=3`` once more in the simulator, two-state from zero as sign-off runs the bench, at the first clock's period of the design description (7.407 ns), with ``checks/macro_accesses.sv`` bound into both SRAM wrappers. The counter prints every clock edge of a macro with its enable high, as a read or a write. ``scripts/macro_power.py`` counts them over the power window of the sign-off configuration, prices them with the typical views' energies (68.9 pJ a read and 80.0 pJ a write for a bank macro), and fails when sign-off's power of the macros, together or one by one, is more than 2% off the count. The window is the workload's busiest 1,024 cycles. In release 2.0 that is the decay sweep from 136,142 to 143,726 ns, where every bank reads and writes in both slots of every frame. The run must end on ``BENCH PASS``, an access with an unknown enable in the window fails, and so does a log without accesses (``tests/cases/macro_power_no_access.log``). The window is given in ns, so it holds only while the workload run keeps its timing, and a change of the bench or of the clock period needs the span found again. So does an RTL change that changes the accesses, as the dropped decay write-backs of release 2.1 do. On release 2.1's RTL the busiest span is 173,240 to 180,825 ns.

Protocol model cases
--------------------

Each counterexample of the protocol models is a directed phase of an existing run, checked at the ports against the model in every cycle. Bank frame cases are in the stalls run, or in the bist run where BIST is involved, and register-port cases are in the resets run. No run was added.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run and phase
     - Notes
   * - Forward from an idle slot A, slow input after reset
     - stalls, "forward from an idle slot A"
     - ``rst_n``, then a row-0 spectrum with one bin every four cycles, four times with 0 to 3 idle cycles in front, each read out
   * - Forward from an idle slot A, rows 5, 7, 8, 8, 7 (design review R4)
     - stalls, "rows 5, 7, 8, 8, 7 at full rate", and forwarding_framing, "review case R4"
     - The stalls phase is run with no bin and with a one-bin spectrum in front
   * - Input held at a spectrum boundary
     - stalls, "input held at a spectrum boundary"
     - A readout requested during the sweep may run at the same boundary or after spectrum n + 1, see below
   * - Requests during BIST, from an idle input
     - bist, "readout and decay requested during BIST"
     - A decay of the cleared bitmap changes nothing, so its order against BIST is not visible at the ports
   * - Requests during BIST, BIST after ``fft_last``
     - bist, "BIST after fft_last with readout and decay due"
     - Full-height segments keep spectrum n drawing while the request crosses
   * - Acknowledge during a core reset (design review R6)
     - resets, "rst_n ... into cycle ... of a read", and "RESET_CORE in cycle ... of TARGET_WRITE_SETTING" for the write
     - 18 reads, ``rst_n`` at 3 ns and 13 ns into each of the first 9 ``reg_clk`` cycles
   * - Held words cleared by a port reset (design review R6)
     - resets, "reg_rst_n at clk edge ... of a write"
     - 36 writes, each followed by a write or a read in the first cycle that the master may use
   * - Acknowledge of the previous transfer
     - resets, "transfers back to back"
     - Exactly one write is seen only through the value, because a second write of the same word changes nothing
   * - Port reset shorter than two cycles
     - not tested
     - Shorter than the specification's minimum low time of 80 ns, so outside the specification. The same placements at the minimum length are in the case above.

Two expectations of the protocol models are read against the specification here:

- An acknowledge that the master sees within three ``reg_clk`` edges of ``rst_n`` falling is allowed, with the value from before the reset, because the reset synchronizer also registers the assertion. From the third edge until two edges after the release ``reg_ack`` must be low.
- The bank frame model serves a request raised after its kind has run at a boundary only at the next boundary. The specification does not state this. The design serves a readout requested during the sweep at the same boundary, before spectrum n + 1 is drawn, so a stream of requests can hold the input off. The bench allows both.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

- The row FIFO depth is not stated, so the bench allows up to 40 bins between acceptance and drawing when it places bank work (the plan gives 16 rows and a magnitude latency of 8).
- A mask access during a BIST run waits and is performed after the run.
- ``bmp_valid`` stays high until its word is taken, as on any valid/ready stream, unless ``rst_n`` falls.
- Under ``rst_n`` alone, a write acknowledged before ``rst_n`` rises was performed before the reset and is cleared by it, and one acknowledged later was served after it.
- The value of ``trig_bin`` after ``rst_n`` is not stated. The bench checks only that it holds between triggers.
- An access within 32 ``reg_clk`` cycles of a reset is held only to the 16-cycle limit for the first access after a reset.
- March C- is read with its usual address order: an ascending element walks each SRAM's word addresses from 0 up, a descending one from the top down. A bank's word address is row in bank x 64 + column div 4, as the design plan gives it (Main figures). After ``rst_n`` in the middle of a run, each SRAM therefore holds at most one change of background along its addresses. The specification names March C- but not the order.

Results
-------

Release 2.0's RTL differs from release 1.1's in ``bitmap_bank`` alone, where each of the four lanes loads its own copy of the decay exponent in place of one register per bank. The bench and model are release 1.1's. The sign-off run of release 2.0 (``make signoff``) ran the bench by the sign-off command's bench check (Verilator) at 7.407 ns, with the seeds of the tables above, and every run passes. Coverage is 717 of 717 lines and 311 of 312 branches, and the mutant check catches 28 of 30 and 18 of 20, with the survivors listed under Mutants.

Release 2.1's RTL adds 74 clock gates, one for each magnitude stage among them, and drops the decay write-backs of empty words. It changes no function, and the locked bench and the model stay as they are. On release 2.1's RTL we ran:

- ``signoff run signoff/density_engine.toml --only design,bench`` passes the design check (14 of 14 items) and the bench (16 of 16 items: the twelve runs, the single instance of the design, both clock periods and the reset).
- ``signoff run signoff/density_engine.toml --only coverage,mutants`` covers 733 of 733 lines and 298 of 300 branches, and catches 28 of 30 mutants over all modules and 18 of 20 in control logic, above the bars of 85% and 70%. Its survivors are listed under Mutants.
- We then built a layout of release 2.1's RTL with the flow settings of release 2.0 (``make THREADS=4 finish``). Equivalence with the RTL after scan stitching (``make EQUIVALENCE_STAGE=6_scan_chains equivalence``, as CI runs it) is proved, and the four-state check (``make check-x``) passes on the RTL and on that layout's final netlist. The layout of the release itself, with its new tie-offs and repair, is checked again by ``make signoff``, and its figures are in the release 2.1 run record.
- The first clean ``make signoff`` of the combined release failed the sign-off's gate-level runs on the final netlist, which start from random register states (``+verilator+rand+reset+2``): from the second random state, ten of the twelve runs read wrong decay counts in lanes 1 to 3 of bank 6. The lane copies of the decay exponent have no reset, and their new gate compared only lane 0's copy with ``slot_shift``, so copies that powered up unequal stayed so. The RTL runs start from zero and cannot show this, and no mutant stands for it. The gate now also opens in reset (commit 8de517a), and the release run passes all 24 gate-level items.

The two branches that no run takes are the test-mode bypass of the reset synchronizer, since the bench holds ``test_mode`` low, and the hold branch of ``held_rdata``. That register keeps its load enable behind its own gate, and the gate opens only when one of its two loads applies, so the hold branch is never clocked.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0
     - Release 2.1
     - Figures
   * - throughput
     - pass
     - pass
     - ``spectrum_cycles`` 512.0 in both
   * - trigger
     - pass
     - pass
     - ``trigger_latency`` 11 in both
   * - workload
     - pass
     - pass
     - ``workload_start_ns`` 60,614, ``workload_end_ns`` 193,634 (17,959 cycles) in both
   * - decay
     - pass
     - pass
     -
   * - stalls
     - pass
     - pass
     -
   * - forwarding_framing
     - pass
     - pass
     -
   * - resets
     - pass
     - pass
     -
   * - bist
     - pass
     - pass
     -
   * - registers
     - pass
     - pass
     - Register access 5 to 7 ``reg_clk`` cycles and mask access racing bins up to 16 in release 2.0. Slowest access 14 ``reg_clk`` cycles in release 2.1
   * - arithmetic
     - pass
     - pass
     -
   * - clear_period
     - pass
     - pass
     -
   * - clear_race
     - pass
     - pass
     -

At release 1.0 the bench was run on the RTL at 13 banks of commit 188a696, at 8.333 ns. With the protocol model cases its ten runs took 5.0 s of simulation together (bist 1.3 s, decay 1.3 s, stalls 0.7 s, resets 0.6 s, the others under 0.5 s each).

The first run of the bench on the integrated RTL failed in all ten runs. Two causes were found. The bench drove the ports from class methods, and the simulator does not re-evaluate the design's logic after a class method writes a signal, so the design saw some inputs one edge late. The bench now drives the ports from a module process, and no check or stimulus changed. The register port lowered ``reg_ack`` before the core's acknowledge had cleared, so an access that followed another took 8 cycles, and the RTL was fixed.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and counts one as caught when a run fails or hangs. The RTL is that of commit 188a696 in every column below, so the draw is the same. The first column is the bench before the tests below were added, the second the bench described here. The third is the same bench under sign-off 1.6d (``signoff run signoff/density_engine.toml --only design,bench,coverage,mutants``), which sets aside mutant 6, a clock gate's test enable stuck at 0 that shows only when ``scan_en`` rises, and draws another in its place.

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

The survivors under 1.6d are the same four as before: 18 and 29 in the draw over all modules, 103 and 108 in control logic. On release 2.0's RTL the check catches the same counts with the same four survivors. We repeated each survivor on a copy of the RTL with the change made by hand. The three that now fail do so in exactly one run each, and the other four pass every run, as in the sign-off check.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
     - Test, or why no port shows it
   * - 9
     - ``register_port``: ``reg_req`` stuck at 0 in the term that keeps ``served`` high
     - caught in registers
     - The master keeps ``reg_req`` high after ``reg_ack``. The mutant drops ``reg_ack`` once the core's acknowledge has cleared, with ``reg_req`` still high.
   * - 23
     - ``frame_scheduler``: ``bist_lsb`` inverted, so the two words of a BIST frame swap
     - caught in bist
     - ``rst_n`` in a BIST run. The offset that falls between the two writes of a frame leaves the later word of the pair written and the earlier one not, so every bank changes background three times along its addresses.
   * - 100
     - ``bitmap_readout``: ``write_pointer`` without reset
     - caught in resets
     - ``rst_n`` while words wait for a slow receiver. The next readout, held by ``bmp_ready`` again, sends words from the wrong FIFO entries.
   * - 18
     - ``frame_scheduler``: ``bist_start`` without reset
     - survives
     - Only the register itself differs, in the first cycle of a reset
   * - 29
     - ``bitmap_bank`` of bank 7: SRAM enable stuck at 1
     - survives
     - Shows at a port only on ``bmp_data`` while ``bmp_valid`` is low, and otherwise only at the SRAM's pins
   * - 103
     - ``bitmap_bank`` of bank 1: ``read_pending`` without reset
     - survives
     - Only the register itself differs, in the first cycle of a reset
   * - 108
     - ``register_port``: ``access_request`` without reset
     - survives
     - Only the register itself differs, in the first cycle of a reset

The four survivors are weaknesses of the check that we cannot answer at the ports:

- Mutants 18, 103 and 108 (19, 103 and 108 on release 2.1's RTL) take away the reset of a register whose next value is a plain function of reset registers. Such a register takes 0 at the first ``clk`` edge of a reset, so it differs from the design only in the first cycle of a reset. In that cycle every register that reads it is held in reset too, and every clock gate that reads it is either held open by the reset or clocks only registers held in reset. The one exception is the held read data in ``control_registers``, which mutant 108 can load, but every access writes it again before its acknowledge, so ``reg_rdata`` never shows it. Under the specification's reset rules (at least 80 ns, both clocks running) no input makes a port differ. The check's proof takes any inputs, resets of a single cycle included, and did not show them equivalent, so they stand as survivors.
- A check that the register holds its reset value from the first cycle of a reset must name the register, and we found no form that works in every simulation that sign-off runs. References by the RTL's hierarchical names compile on the RTL and, on hand-made copies, fail mutants 103 (bist run) and 108 (resets run), but they do not elaborate on either netlist or on the mutant check's copy. Gate-level simulation flattens each netlist into numbered nets and registers, and the mutant check flattens the RTL into numbered registers as well, so the netlists' escaped names do not elaborate either. A checker bound to the module types ``frame_scheduler``, ``bitmap_bank`` and ``register_port`` compiles everywhere and fails 103 and 108 on the RTL copies, but it binds to no instance in the netlists or the mutant copy, so it can never catch these mutants in the check. Every build uses the same compiler options and defines, so no switch can choose a form per target. Sign-off's design check also fails a bench that reaches inside the design, binds included.
- Mutant 29 makes bank 7 read its SRAM in every cycle in which the bank's clock runs. Outside a reset that clock is gated off whenever the bank has no work, so the extra reads fall in the cycles around an access and change no count. They reach a port only on ``bmp_data`` while ``bmp_valid`` is low, where the readout's output register follows the gather registers. In the resets run that happens in a few cycles. The specification does not define ``bmp_data`` outside a valid word, and the design itself changes ``bmp_data`` with ``bmp_valid`` low in 1 to 13 cycles of every run, so no rule for those cycles can be tested.
- Under ``rst_n`` every bank's clock gate is open, and mutant 29 enables bank 7 at every edge of the reset. A checker bound to the two SRAM macro modules, which keep their names in every netlist and in the mutant copy, flagged ``A_MEN`` high from the third ``clk`` edge of ``rst_n`` on. It failed all ten runs of mutant 29 in the mutant check's own copy, found no enable in reset in any run on the RTL or, from all four starts, on either netlist, and saw no extra enable outside resets while the engine was idle. We did not keep it. The specification says only that the SRAMs keep their contents through ``rst_n``, not that none is enabled, and sign-off's design check rejects the bind as reaching inside the design.
- The bench cannot put a fault into an SRAM, and BIST_INJECT inverts every compare of one SRAM. The address order of the March elements is therefore seen only through the contents that a reset in the middle of a run leaves, and the check of mutant 23 rests on the reading of March C- order above.

Release 2.1's RTL changes the mutant check's draw, so its mutants are numbered afresh. The check (sign-off 1.6d, ``--only coverage,mutants``) set aside mutants 1 and 10 by its rule and drew others in their place. Mutant 1 held ``stage8_hit`` at 1 in the enable of ``u_hit_bin_gate``, and mutant 10 a bank gate's test enable at 0. It caught 28 of 30 over all modules and 18 of 20 in control logic. Three survivors are the reset mutants of release 2.0 under new numbers, and one lies in the new logic. Mutant 29 of release 2.0 is not in this draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 19
     - ``frame_scheduler``: ``bist_start`` without reset (18 in release 2.0)
     - Only the register itself differs, in the first cycle of a reset
   * - 20
     - ``bitmap_bank`` of bank 12: ``request_write`` stuck at 1 in ``write_back``
     - Extra SRAM accesses that change no count, so only the power differs
   * - 103
     - ``bitmap_bank`` of bank 1: ``read_pending`` without reset
     - Only the register itself differs, in the first cycle of a reset
   * - 108
     - ``register_port``: ``access_request`` without reset
     - Only the register itself differs, in the first cycle of a reset

Mutant 20 enables bank 12's SRAM at every edge of the bank's clock, while the SRAM's write pin still follows ``request_write``. The bank then writes back the all-zero decay words again, which stores the same zeros, and reads the word at its held address whenever its clock runs without an access. The bitmap, the readout words and the trigger stay as in the design, and only the SRAM power grows. The bench compares the bitmap and not the power, so it cannot see the mutant. The saving of the dropped write-backs is therefore shown by the power measurement alone, not by the bench. The peak run does not catch it either. Its sweep over the filled bitmap writes back every word in the design too, and the mutant adds only reads that no port shows and write-backs of all-zero words in the clearing sweep at its start.
