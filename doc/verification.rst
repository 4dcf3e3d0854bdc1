Verification
============

Both designs are checked at their ports by one self-checking testbench, ``density_engine_tb``, against a bit-exact reference model, and both were written from the interface specification, not from the RTL. The bench drives the FFT input, ``bmp_ready`` and the register port, and the model predicts every bin's level, row and trigger, every count of the bitmap, every register and every readout word. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first mismatch, its cycle, the step of the run and the expected and actual values.

The base (``density_engine``) and the derivative's main line (``density_engine_1k``) build revision 2 of the specification from the committed ``rtl/``, ``model/`` and ``tb/``. Revision 3, the derivative's single-shot trigger, is its metal-only ECO ``eco1`` and is verified on a patched copy of those sources (Revision 3). Figures are from the release 3.2 run (``make -j2 signoff THREADS=7`` with ``--record`` in a clean clone of 5237ad3, recorded as a5d368f) unless another run is named.

Reference model
---------------

The package ``density_model`` holds the model. Its sizes follow from ``NUM_BANKS`` (13) and from the define ``DENSITY_BANK_ROWS`` of each design description (8 rows a bank in the base, 16 in the derivative), so the bitmap has 104 or 208 rows and a readout 6,656 or 13,312 words. The ID's depth field and the reset value of ROW_SCALE follow from the depth.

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

Bank work starts at a spectrum boundary of the drawing, which the bench does not see. A request starts no earlier than the boundary that drawing may still be at when it is raised, and no later than the boundary after the spectrum being accepted when it is acknowledged. The model keeps one candidate bitmap for each order of work and spectra inside these windows, and every readout word removes the candidates that it does not match. Spectra are committed once no request can start before them. Each run prints its number of candidates at the end.

Testbench
---------

Both clocks run from time zero, ``clk`` at ``+period_ns`` and ``reg_clk`` at 20 ns with an offset, so that the phase between them sweeps through every run. The sign-off and the SRAM access count pass the design description's core period (7.407 ns in the base, 8.333 ns in the derivative), and 8.333 ns is the default. Both resets are low from time zero for 101 ns. The bench samples every output 0.1 ns after each rising edge of its clock, checks, and drives the next inputs. It reads no output before the third edge of a reset, so no start value matters, and its own random generator (``+seed``) makes a run repeat exactly in any simulator.

The defines ``DENSITY_TOP`` and ``DENSITY_BANK_ROWS`` select the top and the depth (the base by default), and every run of the base also runs in the derivative. Rows placed by a test keep their level at the reset scale (a base row doubles), the full-range ROW_SCALE of the arithmetic and peak runs doubles (1.125 to 2.25 rows per dB), and readout and sweep lengths, BIST word counts, watchdogs and waits follow the depth, so rows 104 to 207 are drawn, decayed and read out. Noise runs generate their segments in rows, so their passes per bin stay as in the base. The throughput run stays at the reset scale.

With ``+then=NAME +then_seed=N`` an entry runs a second test once the first has passed, from both resets, the bench's and the model's state at time zero, and seed N. The resets are released 101.3 ns after the clocks are back in their phase of time zero (9.26 us in the base, at the 7.408 ns that the simulator makes of 7.407 ns), so every register access crosses as in the test's own run, and they are low for at least 181 ns against the specification's 80 ns. The SRAMs keep their contents, so a chained test that draws first clears the bitmap by a sweep with DECAY_SHIFT 0, and the model takes the mask as unknown until written. ``FIGURE cycles`` gives the entry's length in ``clk`` cycles.

These checks run in every cycle of every run:

- No control output is unknown: ``fft_ready``, ``bmp_valid``, ``bmp_last`` and ``trig_hit`` at each ``clk`` edge, ``reg_ack`` at each ``reg_clk`` edge.
- From the third edge of a reset on, ``fft_ready``, ``bmp_valid`` and ``trig_hit`` are low under ``rst_n`` and ``reg_ack`` under either reset. ``fft_ready`` rises within 8 cycles after ``rst_n`` rises.
- ``trig_hit`` is high in exactly the cycles 11 edges after the accepting edge of a spectrum's first violation with the trigger enabled, with ``trig_bin`` set to that bin. ``trig_bin`` changes only with ``trig_hit``.
- A readout word offered and not taken stays offered with the same data and ``bmp_last``. ``bmp_valid`` is never high without a readout request, a readout has the depth's number of words, and ``bmp_last`` is on the last one only.
- ``reg_ack`` rises only while ``reg_req`` is high and falls only after it, ``reg_rdata`` is stable while ``reg_ack`` is high, and an access away from resets takes 5 to 7 ``reg_clk`` cycles. A mask access is held only to a limit of 64 cycles, or 400 in the registers and resets runs, not to the specification's 17.
- Every readout word matches the model, and so does every register read made with the engine idle.

The bench changes settings and the trigger enable only while the input is idle, or in the middle of a spectrum well after its bin 0, so that the outcome is defined. Each run has a watchdog in ``clk`` cycles.

Runs
----

Each entry of the design description is one set of plus-arguments with fixed seeds. The sign-off takes at most twelve entries, so two entries chain two tests (registers with arithmetic, clear_period with clear_race), and in the ECO the trigger entry also chains ``single_shot`` (Revision 3).

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Covers
   * - ``+test=throughput +seed=1``
     - Twelve spectra back to back, every segment within NUM_BANKS rows. The mean cycles per spectrum from the third bin 0 to the twelfth must not exceed 512 (``spectrum_cycles``). A readout and the counters.
     - Throughput; Trace segments
   * - ``+test=trigger +seed=2``
     - A mask a quarter dB around a base spectrum. Violations above and below, trigger disabled and enabled: first violation only, at bin 0 and 255, none, short spectra back to back, with the row FIFO full, during a held readout. TRIGGER_COUNT, LAST_TRIGGER, clear_counters. ``trigger_latency`` from spectra started on an idle input.
     - Mask trigger; Settings in flight
   * - ``+test=workload +seed=3``
     - Broadband noise with segments of one to three whole passes, a sweep every second spectrum and a readout in the traffic, trigger on, then a final readout. ``workload_start_ns`` to ``workload_end_ns`` is the whole-window run for power.
     - Throughput; Persistence decay; Readout; review row R3
   * - ``+test=decay +seed=4``
     - Counts 1 to 8 and a pixel driven past 65,535, then sweeps at k = 15, 3, 1, 15 around 2^15 and 0, each compared word by word. FRAMING_ERRORS saturates on the way. Periodic sweeps counted from the DECAY_PERIOD write, DECAY_SHIFT taken when a sweep starts.
     - Persistence decay; Trace segments; R1
   * - ``+test=stalls +seed=5``
     - Full-height segments back to back, the row FIFO full, while a sweep and a readout start. ``bmp_ready`` low for 5,000 cycles, then sparse. Repeated requests, decay and readout pending in either order, requests during a readout and a sweep. Valid only after ready, and ready only after valid.
     - Scheduling of bank work; Streams; R3
   * - ``+test=forwarding_framing +seed=6``
     - Rows 5, 7, 8, 8, 7 in columns 3 to 7 of every word, in other bank rows and with three input timings, and spectra of one-row steps. Early, late and missing ``fft_last`` and ``fft_last`` on bin 0, with bin 5 masked. ``rst_n`` while bin 100 is offered, the rest of that spectrum discarded, STATUS.synced, the mask kept.
     - Spectrum framing; Resets; R4, R7
   * - ``+test=resets +seed=7``
     - Each reset alone and both, 80 ns long, from each of 12 ``reg_clk`` cycles of a REF_LEVEL write, a mask write and a mask read, then an ID read in the next cycle, acknowledged within 16 cycles. The written word is whole, old or new as the reset rules allow. A sweep at the reset DECAY_SHIFT. Each reset in traffic with a readout, the trigger and a mask write, then an access and bins in the first cycle. ``rst_n`` alone and both while readout words wait for a slow receiver, then a readout (the model keeps the bitmap, since a readout changes no count).
     - Resets; Register port; Readout; R6
   * - ``+test=bist +seed=8``
     - A passing run leaving every count and mask word at zero, BIST_INJECT on banks 0, 7 and 12 and on the mask with only that SRAM flagged, a run with the enable clear. BIST mid-spectrum: the input stops after ``fft_last`` until STATUS shows the run done. BIST with a readout request, a mask write during a run. ``rst_n`` in eight runs, at four consecutive ``clk`` offsets from the last release in an ascending and a descending element, then STATUS and BIST_STATUS at 0, a readout and the whole mask, each SRAM with solid backgrounds that change at most once along its addresses. BIST_INJECT alone on each remaining bank, since each decodes the select on its own.
     - Memory BIST; Resets; R8
   * - ``+test=registers +seed=9``
     - Reset values, the first read within 16 cycles, four patterns in every register, reserved bits, read-only and unlisted addresses, aliases, the whole mask. A mask write racing bins back to back, every other bin on its limits. Counters, clear_counters, ``rst_n`` restoring every register but the mask. ``reg_req`` held 1 to 12 ``reg_clk`` cycles after ``reg_ack``.
     - Register map; Settings in flight; Resets
   * - ``+test=arithmetic +seed=10``
     - Corner bins (P = 0, 1, 2^35, powers of two, extreme negative parts) and random bins under eight REF_LEVEL and ROW_SCALE pairs, a setting written mid-spectrum applying from the next. Mask compares at dB = upper, upper + 1, lower and lower - 1.
     - Power and log; Row; Mask trigger; Settings in flight
   * - ``+test=clear_period +seed=11``, ``+test=clear_race +seed=12``
     - The restart of the period count by a clear (Revision 2).
     - Persistence decay; Register map; Resets; E1 to E3
   * - ``+test=peak +seed=13``
     - The specification's peak workload, below. The sign-off's power window.
     - Throughput; Persistence decay; Readout; V1, V2
   * - ``+test=meeting +seed=14``
     - Periodic and requested sweeps at one boundary, and each reset cutting a DECAY_PERIOD write or a clear (Meeting cases).
     - Persistence decay; Resets during a DECAY_PERIOD write or a clear; V5, V6

Review rows R2, R5 and R9 (floorplan, constraints, hold buffering) are covered by the layout and timing checks.

The peak run fills the bitmap with one spectrum of axis-aligned bins alternating between the first and the last row, so every segment after the first draws every row, and its readout must hold a count in every word. The mask is loaded meanwhile. Five noise spectra of random phase follow back to back, every segment exactly one pass of NUM_BANKS rows (the bench checks the spans of both kinds before sending), so every bank does a read-modify-write in every pass. DECAY_PERIOD = 3 puts the first periodic sweep (DECAY_SHIFT = 3) after the third spectrum, over a bitmap with no empty word, and a readout requested in the fourth runs with the noise still arriving. The noise avoids rows that no bin reaches at these settings and uses small I and Q near the floor, where truncating a random phase would move the row. The filled bitmap is a transient, so later sweeps are not expected to write every word.

Its figures are times of accepted bins in ns: the first noise bin (``peak_noise_start_ns``), the last before the sweep stalls the input (``peak_noise_end_ns``) and the first after it (``peak_sweep_before_ns``). Only ``peak_sweep_after_ns`` (the sweep starts after the third spectrum's last bin) and ``peak_sweep_before_ns`` follow from the specification. On the base's RTL the banks draw from 13 cycles after the first noise bin to 2 cycles after ``peak_noise_end_ns``, and the sweep's 1,024 cycles of accesses follow at once, ending one cycle before ``peak_sweep_before_ns``.

Revision 2
----------

Revision 2 is the main line's function: a clear of the counters (COMMAND.clear_counters) also restarts the count of the periodic decay, and ID reads 0x44450D02 in the base and 0x44454D02 in the derivative.

The model restarts the period count of each candidate bitmap somewhere in a window: from the spectra that drawing has certainly passed when the request of a DECAY_PERIOD write or a clear goes out (every spectrum accepted before the engine was last seen idle or reset among them) to those accepted when its acknowledge is seen. The spectrum that meets the restart may count toward the running period, toward none (at most one a restart) or toward the new one, as the specification allows. A pending sweep is never cancelled, and ``rst_n`` restarts the count.

A clear is held tighter, because SPECTRUM_COUNT tells the bench how many spectra were drawn before it. A spectrum not counted after the clear never counts toward the new period, and one counted after it does, unless the clear met it. The clear meets at most the two spectra drawn in the cycle of the access or the next, and they count toward the running period or none. After a clear in traffic FRAMING_ERRORS must lie between the errors of the spectra accepted after the acknowledge and of those accepted after the window's start.

A readout commits every accepted spectrum to the model, so behind a held readout a short spectrum can be committed before it is drawn. A restart requested then has no window, and the bench fails with ``testbench: restart requested with spectra ... committed to the model and maybe not drawn``. No run does this.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=clear_period +seed=11``
     - The ID. Clears at the start of a period of three and after one and two spectra, each read out. A clear while a requested sweep waits for an open spectrum's end (STATUS.decay before and after) and while a periodic sweep waits behind a held readout. A clear and a DECAY_PERIOD write back to back, quiet and in traffic, in both orders. DECAY_PERIOD = 1 with a clear in traffic. ``rst_n`` in ``reg_clk`` cycles -1 to 5 of the clear, then the count from the next DECAY_PERIOD write. COMMAND = 0x9 (decay and clear) with one spectrum of a period of two drawn: the requested sweep runs before the next spectrum, the periodic one after the second.
   * - ``+test=clear_race +seed=12``
     - A clear as a period of 2 and of 1 ends, the completing spectrum's last bin offered 30 cycles before the clear's request, 12 to 2 before it (twice, from random phases) and 12 after it, each read out. Last, five clears among 40 one-bin spectra, each in its own row of column 0, with a period of 20, so the readout shows after which spectrum the new period's sweep ran and narrows each restart to two neighbouring places (counting toward the running period and toward none leave the same bitmap).

We made the faults below by hand in scratch copies of the RTL. A late restart delays the restart pulse by the given number of ``clk`` cycles. The failing lines, and clear_race's outcomes in the base, are in the release 1.1 and release 2.2 run records.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - Release 1.0's RTL (no restart by a clear), the bench's ID expectation set back
     - fails clear_period and clear_race, and clear_period's COMMAND = 0x9 phase fails on it alone
   * - A clear that cancels a pending sweep, or a decay requested in the same write
     - fails clear_period
   * - Restart 2 cycles late
     - passes, since the clear still meets at most two spectra
   * - Restart 4 or 8 cycles late
     - fails clear_race among the one-bin spectra (release 2.1's bench passes both)
   * - Restart 24 cycles late
     - fails clear_race
   * - A spectrum at the restart always counted toward the running period
     - passes, as the specification allows
   * - A periodic sweep falling due on a pending requested one adds a second sweep
     - fails meeting
   * - A requested sweep kept through ``rst_n``
     - fails meeting

Meeting cases
-------------

The specification gives the outcome where the periodic decay meets other work or a reset (Persistence decay, and Resets during a DECAY_PERIOD write or a clear). The meeting run drives each case and checks it against the model by register reads and a readout.

A periodic and a requested sweep that meet at one boundary are one pending sweep. The model takes a requested sweep as certainly pending from the spectrum after the one being accepted at its acknowledge, or from a boundary the bench knows, and lets it follow the periodic one as a second sweep only where it may have arrived after that one started. The run draws the same rows three times first, so with DECAY_SHIFT 1 the counts tell one sweep from two.

- Periodic on a pending requested sweep. With a period of 2 and one spectrum drawn, COMMAND.decay is performed while the next spectrum, which completes the period, is open, and STATUS shows the sweep pending. The readout shows one sweep.
- Requested on a pending periodic sweep. A held readout, requested in the spectrum that completes the period, keeps the periodic sweep waiting while COMMAND.decay is performed, and STATUS shows readout and decay. The readout after shows one sweep.
- Each reset alone and both together, 80 ns long, falling 7 ns after each of ``reg_clk`` edges 0 to 7 of a DECAY_PERIOD write (of 1) and of a clear, 48 cuts. Before each, DECAY_PERIOD is 2 with one spectrum drawn, and an open spectrum of 12 bins holds a requested sweep pending. The first access allowed after the reset reads DECAY_PERIOD or SPECTRUM_COUNT, the next STATUS, and one more spectrum shows the period count in a readout.

In the base the cuts gave these outcomes (edges from the request, acknowledge 5 to 7 edges after it):

.. list-table::
   :header-rows: 1

   * - Reset
     - DECAY_PERIOD write
     - Clear
     - Pending sweep
   * - ``rst_n`` alone
     - Served after the reset from edges 0 to 2 (reads 1), acknowledged before it from edges 3 to 7 (reads 0)
     - The same split, counters at 0 in every case
     - Dropped in all 16 cuts
   * - ``reg_rst_n`` alone
     - Performed in all 8 cuts, acknowledged from edge 4 on
     - Performed in all 8, counters cleared and the count restarted
     - Kept in all 16, run at the end of the open spectrum
   * - Both together
     - Reads 0 in all 8 cuts
     - Counters at 0 in all 8
     - Dropped in all 16

``reg_rst_n`` never cut a transfer before it reached the core. The port takes the request at the first ``reg_clk`` edge after ``reg_req`` rises and the synchronized reset acts two edges later, when the request has already crossed. The outcome "not performed" that the specification allows is never seen, and the bench accepts both.

No port can tell these cases apart:

- ``rst_n`` alone during a clear, performed before the reset, served after it or both, since the reset clears the counters and the count, unless an event is counted between the release and the served access. The run sends no bin until the access has completed.
- ``rst_n`` alone during a DECAY_PERIOD write served after the reset, whether or not it was also performed before, since the reset undoes it.
- ``rst_n`` alone during a write acknowledged before the reset, against a write never performed. Both leave DECAY_PERIOD at 0.
- Both resets, whether or not the write or the clear was performed before the reset.
- The order in which a periodic and a requested sweep joined. Both give one sweep.

Revision 3
----------

Revision 3 adds CONTROL.single_shot to the derivative alone, as its ECO eco1 (the interface specification, Single-shot trigger). It lives in patches under ``eco/`` that make applies to copies of the RTL, model, bench, specification and design description in the ECO's build folder (``make DESIGN=density_engine_1k eco-src``). The model and bench patches were written from the patched specification by someone other than the RTL patch's author.

The model holds CONTROL as two bits and steps each ``clk`` edge in one place: a read and the compare take the values from before the edge, the clear is decided by single_shot from before the write, and a CONTROL write at the edge of a clear wins. The ID's revision byte is 3 at 16 rows a bank (0x44454D03) and 2 at 8 rows.

The run ``single_shot`` follows the trigger run in its entry (``+test=trigger +seed=2 +then=single_shot +then_seed=15``), so the ECO keeps twelve entries.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
   * - One trigger per arm
     - Three arms over runs of violating spectra, checking the ``trig_hit`` pulses, TRIGGER_COUNT, LAST_TRIGGER and CONTROL after each
   * - Bins 255 and 0 (review row K1)
     - Violations at bin 255 of one spectrum and bin 0 of the next, accepted 1, 2 or 3 cycles apart, CONTROL polled throughout
   * - No access between (K2)
     - The same at 1 and 2 cycles apart, with no register access until two more violating spectra have passed
   * - CONTROL write about a raise
     - Writes of 3, 0, 1 and 2 at each ``clk`` edge from four before to four after a raise, with a second violation at the edge after it (36 probes)
   * - Other addresses (K6)
     - Reads and writes of 12 other addresses, with data holding the complement of the CONTROL bits, after each CONTROL setting, CONTROL read back after each
   * - Resets while armed
     - ``reg_rst_n`` while armed and in ``reg_clk`` cycles 0 to 7 of a CONTROL write (all or nothing), ``rst_n`` alone and both together, each followed by a CONTROL access in the first cycle allowed
   * - Re-arm
     - A new arming write after each trigger, single_shot clear staying armed, single_shot set while armed, violations while disarmed, an arm with no violation
   * - CONTROL read about a clear
     - Reads at each edge from two before to four after a raise: 3 up to and at the clear's edge, 2 after it, with ``trig_hit`` still low

The timed cases need the ``clk`` edge at which the core performs an access, which no port shows. The bench learns it from a CONTROL write that sets trigger_enable while violating one-bin spectra reach the compare stage at every other edge, and two such trains one edge apart place the write to the edge. Every timed request is raised on a ``reg_clk`` edge at least 1.5 ns from any ``clk`` edge, and the bench checks the ``clk`` edge at which it is taken. The offset found is 4 ``clk`` edges, learned again after the sweeps, and it must not move. A write of 3 before a raise gives one trigger and CONTROL reading 2, one at the raise's edge two triggers and 2 (the write re-arms, and the second violation triggers and clears again), and one after it one trigger and 3.

On the revision 2 RTL every entry fails at its first ID read, and with that check relaxed in a scratch copy each of the eight cases fails on its own, with extra ``trig_hit`` pulses or CONTROL reading 1 or 0 where 3 or 2 is due. Only the edge calibration, which uses revision 2 behaviour, passes there. Eight faulty single-shot designs, written from the specification on the revision 2 RTL in a scratch copy, each fail the run:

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

Readings and weaknesses of the single_shot run:

- The calibration reads "applies to bins that reach the compare stage after the write" as exact to the edge, although Settings in flight leaves the order free for bins in flight. The RTL gives it exactly.
- The calibration and the read probes rest on the same learned edge, so a design that moved both the write's effect and the clear by one edge could pass.
- The write and read probes use one-bin spectra ended early by ``fft_last`` (each a framing error), not bins 255 and 0, whose cases use untimed accesses.
- Not driven: timed requests near a ``clk`` edge.
- The model ties revision 3 to the 16-row depth, since only the derivative has it.

Resets and the counters' edge (release 3.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched specification gives the ``clk`` edge at which TRIGGER_COUNT and LAST_TRIGGER take a trigger (the edge after the one at which ``trig_hit`` rises, the 12th after the violating bin's accepting edge A), what ``rst_n`` between a raise and its ``trig_hit`` does, and the outcome of each reset that meets a CONTROL write (Resets during a register write). The single_shot run holds the counters to that edge everywhere, and a trigger seen once ``rst_n`` has fallen is not counted. It gains 61 cases, each reset case followed by a register access requested as ``rst_n`` rises (the earliest the port can take it) and a re-arm with exactly one trigger over three violating spectra:

.. list-table::
   :header-rows: 1

   * - Cases
     - Driven
     - Checked
   * - Counters' edge, 9
     - TRIGGER_COUNT read, LAST_TRIGGER read and COMMAND.clear_counters, each timed to edge A+11, A+12 and A+13 with the learned access edge, on 64-bin spectra with bins two cycles apart
     - reads at A+12 return the old values and at A+13 the new; a clear at A+11 leaves the trigger counted, at A+12 or A+13 leaves 0
   * - ``rst_n`` after a raise, 4
     - ``rst_n`` for 80 ns, falling 3 ns into the cycle 0, 1, 2 or 3 edges after a single-shot raise (3 is one more, with ``trig_hit`` already high)
     - ``trig_hit`` only as the specification allows (seen 0, 0, 1 and 1 times); CONTROL, TRIGGER_COUNT and LAST_TRIGGER read 0 after the reset, having been nonzero
   * - Resets cutting a CONTROL write, 48
     - ``rst_n`` alone, ``reg_rst_n`` alone and both, 80 ns, falling 7 ns after ``reg_clk`` edge 0 to 7 from ``reg_req``, on a write of 3 over 1 and of 1 over 3
     - CONTROL as the table gives it (``rst_n``: 0 if the master saw ``reg_ack`` before ``rst_n`` rose, else the written value; ``reg_rst_n``: the written value if acknowledged, else either; both: 0), then the triggers over three spectra follow the CONTROL value read

Every new case passes on the patched RTL, and on the release 3.2 ECO netlist at gate level (``signoff run signoff/density_engine_1k_eco1.toml --only design,bench,gatesim`` in a scratch build folder holding that netlist and DEF, 24 of 24). Thirteen faulty variants of the patched RTL under ``tests/eco_faults/`` each fail the bench (``make eco-faults``, which follows the ECO's sign-off in ``make signoff``, and which CI sees fail on a variant that changes nothing, ``make eco-faults-case``). Nine lie outside the single-shot logic and were written from the specification by the bench's author, who did not read the RTL patch. Four lie inside it. Every new case fails on at least one of them, in runs of one case from a fresh start in a scratch copy of the bench:

.. list-table::
   :header-rows: 1

   * - Variant
     - New cases that fail on it
   * - ``count_from_transport``, the counters take the trigger from the transport stage
     - reads at A+11 and A+12, clear at A+11
   * - ``count_at_rise``, the counters take it at ``trig_hit``'s rising edge
     - reads at A+12, clear at A+11
   * - ``count_late``, two edges late
     - clear at A+12, reads and clear at A+13
   * - ``clear_loses``, the trigger wins over a clear
     - clear at A+12
   * - ``pipeline_unreset``, the trigger pipeline not reset
     - ``rst_n`` at edge 0 after a raise (``trig_hit`` after the third edge)
   * - ``registers_on_port_reset``, the register file on ``reg_rst_n`` in place of ``rst_n``
     - ``rst_n`` after a raise at edges 0 to 3, ``rst_n`` alone cutting at offsets 3 to 7, ``reg_rst_n`` alone at every offset
   * - ``port_core_side_on_port_reset``, the port's core side on the port reset
     - ``rst_n`` alone cutting at offsets 0 to 2
   * - ``port_request_kept``, a stale request served after the port reset
     - ``reg_rst_n`` alone and both at offsets 0 to 2
   * - ``trigger_enable_unreset``, trigger_enable kept through ``rst_n``
     - both resets at offsets 3 to 7
   * - ``single_shot_unreset``, ``clear_beats_write``, ``clear_from_trig_hit``, ``gate_without_clear``
     - the single_shot run (not split by case)

The bench's author reported four readings of the specification, each listed where it stays open:

- ``rst_n`` falling in the cycle before ``trig_hit`` is due takes hold at the edge at which ``trig_hit`` rises, which clears it within that cycle. The specification now says that such a pulse can be shorter than a cycle. The bench samples 0.1 ns after each edge and cannot see it.
- The value of ``trig_bin`` after ``rst_n`` is not given, and the bench accepts any change during the reset (see Readings of the specification).
- The earliest access after a reset is taken as a request raised as the reset rises, and its acknowledge is held to 16 cycles (see Weaknesses and listed misses).
- ``rst_n`` after ``trig_hit`` has risen but before the counting edge lies outside "between a raise and its trig_hit", and the bench expects the general reset rule (counters 0).

Weaknesses of these cases: each reset falls at one phase (3 ns into a ``clk`` cycle, or 7 ns after a ``reg_clk`` edge), so phases within a cycle are not swept. For the clears about the counters' edge, the bench sets the expected counts from the specification's rule and the model does not compute them. Three variants (``trigger_enable_unreset`` and two ``count_*``) apply with zero context lines and must be redrawn if the RTL patch changes. The cases where both resets cut the write at offsets 3 to 7 fail only on a trigger_enable fault, so a fault of single_shot alone would show only in the writes of 3. The single_shot run grew from 58,012 to 70,755 ``clk`` cycles, and the derivative's whole bench took 25.7 s of its 40 s on the ECO's patched copy in the release 3.3 run (29.1 s in release 3.2, when the old loop of eight ``reg_rst_n`` cuts and three arms of the one-trigger case still ran).

Results
-------

Every entry passed on the RTL of all three configurations in the release 3.3 run, which gave every figure of the table as the release 3.2 run did but the simulation times, which are wall-clock and follow the machine's load (release 3.2's in brackets). The main lines' RTL, bench and model are release 3.1's, and their bench figures, coverage and mutant results equal those of releases 3.0 and 3.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
     - ECO ``eco1``
   * - Entries, simulation time (40 s allowed)
     - 12, 24.5 s (15.0 s)
     - 12, 30.2 s (27.8 s)
     - 12 with ``single_shot``, 25.7 s (29.1 s)
   * - ``spectrum_cycles``, ``trigger_latency``
     - 512.0, 11
     - 512.0, 11
     - 512.0, 11
   * - ``workload_start_ns`` to ``workload_end_ns``
     - 60,614 to 193,634
     - 70,274 to 309,754
     - as the derivative
   * - Peak run: cycles, ``peak_noise_start_ns``, ``peak_noise_end_ns``
     - 23,063, 91,722, 103,175
     - 42,202, 198,670, 211,563
     - as the derivative
   * - Peak run: ``peak_sweep_after_ns``, ``peak_sweep_before_ns``
     - 102,930, 110,783
     - 211,287, 228,656
     - as the derivative
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Lines, branches
     - 100%, 300 of 302 (99.34%)
     - 741 of 741, 300 of 302
     - 745 of 745, 301 of 303
   * - Mutants over all modules, in control logic
     - 26 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Four-state check
     - passes, revision 2
     - passes, revision 2
     - passes, revision 3

The base's entries run from 14,394 ``clk`` cycles (throughput) to 649,124 (clear_period with clear_race), each listed by ``make mutant-trace`` in release 3.1 (runs/data/release_3_1/mutant_trace.txt). The derivative's longest, clear_period with clear_race, ran 1,172,490 cycles in the release 3.0 run.

The gate-level runs are the sign-off's: every entry on the synthesized and the final netlist, from three random register states and from all ones, which catches registers without reset that the RTL runs from zero cannot show.

No run takes the test-mode bypass of the reset synchronizer, since the bench holds ``test_mode`` low, nor the hold branch of ``held_rdata``, whose load enable sits behind its own gate that opens only when one of its two loads applies. The ECO's four more lines and one more branch are all taken.

Equivalence in the release 3.2 run:

- The sign-off's equivalence and RTL checks pass in all three configurations, in the ECO against the patched RTL (4,473 of 4,473 registers' next states).
- CI proves the placed netlist after scan stitching equal to the RTL (``make EQUIVALENCE_STAGE=6_scan_chains equivalence``).
- In the base's ``make signoff``, its synthesized netlist is proved equal to release 2.2's RTL (``make equivalence-release``), and release 2.2's bench, model and design description pass unchanged on its RTL through the sign-off's design and bench checks (``make bench-regression``).

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic from the code that each configuration elaborates, and a mutant is caught when a run fails or hangs. The bars are 26 and 14. A mutant that the check's own rule sets aside (such as a clock gate's test enable stuck at 0, which shows only when ``scan_en`` rises) is replaced by another draw. The draws are numbered afresh from release 3.0, whose depth parameter changed the RTL's text. No survivor below changes a port in any run, and the derivative's also survive in the ECO.

.. list-table::
   :header-rows: 1

   * - Design, mutant
     - Change
     - Why no port shows it
   * - base 7
     - ``memory_bist``: ``mask_take`` stuck at 1 in the mask SRAM's BIST enable
     - The mask SRAM is enabled in every cycle of a BIST run, adding reads of the held BIST address that the compare does not take
   * - base 11
     - bank 9's forward gate: test enable stuck at 1
     - Bank 9's forward register loads on every edge of its bank gate. It is read only in the beat after a hit write, which loads it in both designs
   * - base 19, 103, 108
     - resets taken away (``bist_start``, bank 1's ``read_pending``, ``access_request``)
     - Only the register differs, in the first cycle of a reset (below)
   * - base 20
     - bank 12's ``request_write`` stuck at 1 in ``write_back``
     - The SRAM is enabled at every edge of the bank's clock while its write pin follows ``request_write``, so the bank rewrites all-zero decay words with the same zeros and reads its held address when clocked without an access. Only SRAM power differs, and not in the peak run, whose sweep over the filled bitmap writes every word in the design too
   * - derivative 0
     - ``bitmap_readout``: ``issue_valid`` without reset
     - ``readout_read`` is low in reset and the readout's gate is open, so the register empties within five edges, before the synchronized reset ends
   * - derivative 92
     - ``frame_scheduler``: ``slot_decay`` inverted
     - The write beats take the read beat's value through ``held_decay``, which loads it inverted, so every write sees the right one, and read and idle beats do not use it
   * - derivative 103
     - ``frame_scheduler``: ``beat_write`` set on readout beats
     - A bank writes only on an update beat, and readout beats never update

Mutants 19, 103 and 108 take away the reset of a register whose next value is a plain function of reset registers, so it takes 0 at the first ``clk`` edge of a reset and differs only in that cycle, while every register and clock gate that reads it is held by the reset. The held read data in ``control_registers`` can load from mutant 108, but every access writes it again before its acknowledge. Under the specification's reset rules (at least 80 ns, both clocks running) no port can differ. A check inside the design would have to name the register, and no name elaborates in every simulation that the sign-off runs (RTL, both flattened netlists, the mutant check's copy). The sign-off's design check also rejects a bench that reaches inside the design, binds included.

``make mutant-trace`` runs every entry as the sign-off does, twice without a mutant and once with each of the base's survivors 7 and 11 (patches under ``tests/mutants/``, each checked to change only the instance that the sign-off names), logging every output at every ``clk`` edge and every SRAM access with its address, data, mask and read data. The two runs without a mutant must agree line for line. In release 3.1 (runs/data/release_3_1/mutant_trace.txt) neither mutant changed an output in any entry, nor mutant 11 an SRAM access. Mutant 7 added mask SRAM reads from cycle 910 of the bist entry (91,096 by that run's count) and left every access of the design in place, so it costs power during BIST only (about two mask reads a frame, an estimate of 1.8 mW, not measured). Mutant 11 costs the power of bank 9's forward register loading on every bank-gate edge. ``make mutant-trace-case``, in CI, sees the caught mutant 0 change ``reg_rdata`` at cycle 334 of the throughput entry. The comparison runs two-state from zero, while the sign-off's mutant runs start from all ones, which the comparison's simulator does not offer.

The derivative's survivors 0, 92 and 103 were compared in release 3.0 on the main line's RTL, by a digest of every output in every ``clk`` and ``reg_clk`` cycle (``bmp_data`` while ``bmp_valid`` is low included) and of every SRAM access. All 48 runs passed and every digest matched.

No mutant of the ECO's default draw falls in the single-shot logic. The mutant check was also run on the patched copy in release 3.2 with ``--seed 2`` and ``--seed 3``. Seed 2 held single_shot at 0, which the registers run caught (29 of 30 and 19 of 20), and seed 3 gave 28 of 30 and 19 of 20, with survivors in older bank and scheduler logic that were not traced.

Four-state check
----------------

``make check-x`` runs ``checks/x_after_reset.sv`` in the four-state simulator on the RTL and the final netlist of each configuration, every register and SRAM word unknown at the start. With both resets low for their minimum of 80 ns and released together, it checks that ``fft_ready`` rises within 16 cycles, reads ID (revision byte 2, or 3 in the ECO), loads four mask words, enables the trigger, sends a framing bin and a short spectrum with one violation, and reads the bitmap out with ``bmp_ready`` toggling. ``fft_ready``, ``bmp_valid``, ``bmp_last`` and ``trig_hit`` are sampled at every falling ``clk`` edge and ``reg_ack`` at every falling ``reg_clk`` edge from the third edge on. It passes only on ``X AFTER RESET PASS``, with one trigger at bin 2 and a readout of the length that ID gives. ``scan_out`` is left out, because in functional mode it shows the last register of its chain, which can hold SRAM data that no reset clears. The command line is in ``tools/``.

SRAM access count
-----------------

The sign-off's power analysis weighs the SRAMs' access energy by the product of their enable pins' duties and finds only part of it (runs/, the SRAM access energy record), so each configuration adds the rest per macro type (``macro_mw``). ``make macro-power`` holds that figure to a count. It runs the peak run once more as the sign-off does, with ``checks/macro_accesses.sv`` bound into each SRAM wrapper to print every clock edge of a macro with its enable high. ``scripts/macro_power.py`` counts the reads and writes over the sign-off's power window (the peak run's busiest 1,024 cycles of drawing, 91,818 to 99,403 ns in the base and 200,000 to 208,533 ns in the derivative), prices them with the typical views' energies, and fails when the sign-off's power of the macros, together or one by one, is more than 2% off the count. The run must end on ``BENCH PASS``. An access with an unknown enable in the window fails, and so does a log without accesses (``tests/cases/macro_power_no_access.log``). The window is given in ns, so a change of the peak run, the clock period or the RTL's accesses needs the span and ``macro_mw`` derived again. The check passed in all three configurations in the release 3.2 run (131.98 mW of SRAM power in the base's window, 159.15 mW in the derivative's).

Scan shift and other own checks
-------------------------------

- ``make check-scan`` writes a bench from the stitching stage's chain order, checks the order against the final netlist, and shifts every chain at once in the ``shift`` mode in the four-state simulator. Every functional register must stand in exactly one chain, and free spare registers are listed apart. In the release 3.2 run the base shifted 4,419 registers in 8 chains (93 free spare registers apart), the derivative 4,459 (88 apart), and the ECO 4,460 by its own order, with chain 1 grown to 625 registers and shifted in 657 edges.
- ``make test-cases`` runs each of the project's checks on a bad input under ``tests/cases/`` and passes only when each fails with its expected line (listed in the own checks record in runs/).
- BIST and clock gating are shown on the final netlists by the gate-level runs of the bist entry, which drives every bank, the mask and BIST_INJECT.

Protocol model cases
--------------------

Each counterexample of the protocol models (Protocol models, Counterexamples as testbench cases) is a directed phase of an existing run, checked against the model in every cycle.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run and phase
     - Notes
   * - Forward from an idle slot A, slow input after reset
     - stalls, "forward from an idle slot A"
     - A row-0 spectrum at one bin every four cycles after ``rst_n``, with 0 to 3 idle cycles in front
   * - Forward from an idle slot A, rows 5, 7, 8, 8, 7 (review row R4)
     - stalls, "rows 5, 7, 8, 8, 7 at full rate", and forwarding_framing, "review case R4"
     - The stalls phase runs with no bin and with a one-bin spectrum in front
   * - Input held at a spectrum boundary
     - stalls, "input held at a spectrum boundary"
     - See the second expectation below
   * - Requests during BIST, from an idle input
     - bist, "readout and decay requested during BIST"
     - The decay's order against BIST is not visible, as it changes nothing in the cleared bitmap
   * - Requests during BIST, BIST after ``fft_last``
     - bist, "BIST after fft_last with readout and decay due"
     - Full-height segments keep spectrum n drawing while the request crosses
   * - Acknowledge during a core reset (R6)
     - resets, "rst_n ... into cycle ... of a read", and "RESET_CORE in cycle ... of TARGET_WRITE_SETTING" for the write
     - 18 reads, ``rst_n`` at 3 ns and 13 ns into each of the first 9 ``reg_clk`` cycles
   * - Held words cleared by a port reset (R6)
     - resets, "reg_rst_n at clk edge ... of a write"
     - 36 writes, each followed by a write or a read in the first cycle allowed
   * - Acknowledge of the previous transfer
     - resets, "transfers back to back"
     - That a write is done once is seen only through the value, since a second write of the same word changes nothing
   * - Port reset shorter than two cycles
     - not tested
     - Below the specification's 80 ns. The same placements at 80 ns are in the case above.

Two expectations of the protocol models are read against the specification here:

- An acknowledge that the master sees within three ``reg_clk`` edges of ``rst_n`` falling is allowed, with the value from before the reset, because the reset synchronizer also registers the assertion. From the third edge until two edges after the release ``reg_ack`` must be low.
- The bank frame model serves a request raised after its kind has run at a boundary only at the next boundary, which the specification does not state. The design serves a readout requested during the sweep at the same boundary, before spectrum n + 1 is drawn, so a stream of requests can hold the input off. The bench allows both.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

- The row FIFO depth is not stated, so the bench allows up to 40 bins between acceptance and drawing when it places bank work. The design's row FIFO holds 16 rows, and a bin spends 9 cycles in the magnitude pipeline (stages 0 to 8, which the magnitude unit counts in ``in_flight``), its row entering the FIFO in cycle 8 after the accepting edge (the plan, Throughput and latency).
- ``bmp_valid`` stays high until its word is taken, as on any valid/ready stream, unless ``rst_n`` falls.
- The value of ``trig_bin`` after ``rst_n`` is not stated. The bench checks only that it holds between triggers.
- After ``rst_n`` in the middle of a BIST run each SRAM holds at most one change of background along its word addresses, which follows from the address order of the March elements (Memory BIST) and the bank word address (Bank depth). The bench cannot put a fault into an SRAM, and BIST_INJECT inverts every compare of one SRAM, so the address order is seen only through these backgrounds.

Weaknesses and listed misses
----------------------------

No entry fails, so no bench case stands as a listed miss. These weaknesses are open:

- A DECAY_PERIOD write gives no port a sign of its cycle, so its restart is checked only against its window, and a restart a few cycles late but before the acknowledge passes. For a clear, a restart late enough to meet a third spectrum fails, and one 2 cycles late passes.
- The outcome "toward no period" depends on timing, and a design that never gives it passes, as the specification allows.
- ``reg_rst_n`` never cut a transfer before it reached the core, so the outcome "not performed" is allowed but never seen (Meeting cases).
- The bench takes the engine as idle when STATUS shows no work more than 320 cycles after the last accepted bin, but rows queued behind one sweep can make the next due a few cycles after it ends. Only the phases added in release 2.2 check that STATUS still reads idle 320 cycles later. The older tests keep the single wait, because the workload's window is given in ns and depends on their timing.
- FRAMING_ERRORS counts an error at an event that the specification does not place in time, so its bounds after a clear in traffic still span the clear's window.
- The register model's ``period_phase`` is still updated but not read.
- In the derivative, resets during BIST change the background only at low bank pairs, so the upper half of each bank (address bit 9) is checked only by complete BIST runs, and no directed case makes forwarding depend on address bit 9 alone.
- The derivative's bench took 30.2 s on the main line and 25.7 s on the ECO's patched copy of the 40 s allowed in the release 3.3 run, and 40.5 s on the main line in a CI run beside a build, which the sign-off notes and passes. The time is wall-clock and follows the machine's load, so a new run must find its time in the bench's own cost.
- The single_shot run's readings and weaknesses (Revision 3).
- The first access after a reset is held to 16 ``reg_clk`` cycles from ``reg_req``, and any other access within 32 cycles of a reset only to its own limit. The specification gives the usual bounds counted from the third ``reg_clk`` edge after the reset rises, which is 10 cycles for a request raised at the release. No request is raised during a reset, and no mask access is the first after a reset with bins arriving.
- Points of the interface specification that no run checks: STATUS bit 2 falling two cycles after BIST_STATUS.done (the bench polls STATUS every 40 cycles and then reads BIST_STATUS), done and the fail flags clearing as a run starts, the input stopping for a BIST after an early ``fft_last`` or after bin 255 without one, the BIST run's length, the bitmap and mask after a run with BIST_INJECT set (the model takes them as unknown), BIST_INJECT indices 14 and 15 and a write during a run, the edge at which STATUS.synced rises, the 17-cycle bound of a mask access and the 23 and 17 synchronized bins in consecutive cycles, ``fft_ready`` staying high for bins discarded while the engine is unsynchronized, with no delay to a mask access, ``reg_ack`` rising again for a ``reg_req`` held through ``rst_n``, a ``reg_req`` held through ``reg_rst_n`` (the bench's master lowers it during the reset), and a mask access cut by ``reg_rst_n`` during a BIST run.
- The base stands at its mutant bar of 26 of 30. Its survivors 19, 103 and 108 cannot be caught at the ports, nor 7, 11 and 20, which change only power, by a bench that compares the bitmap (Mutants).

Not run
-------

- The testbench in the four-state simulator. A decay sweep over an unknown bitmap subtracts an unknown count from itself and stays unknown, so only ``make check-x`` runs from an unknown start.
- Timed register requests near a ``clk`` edge, and port resets shorter than the specification's 80 ns.
- ``make mutant-trace`` on the derivative or the ECO. The derivative's digest comparison was made on the main line's RTL in release 3.0 and has no record on the ECO's patched copy. The survivors of the ECO's seed 3 draw were not traced.
- A fault inside an SRAM, which the bench cannot make.
