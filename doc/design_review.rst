Design review
=============

The faults below were found in the plan before design work, and more in a second reading of it. Rows E1 to E4 were found in a reading of revision 2 of the specification against its RTL and model patches, by someone who wrote neither, before the ECO's layout work. Rows G1 to G4, under Release 2.0, were found in a review of the faster grade, first planned at 140 MHz, by one reader who had the requirements, the plan's section on the grade and the released design's documents, RTL, constraints and run records, and who recomputed the budgets. Row G5 was found in a reading of the RTL change that the grade needed in the update loop, by one engineer who wrote none of the change. Rows P1 to P7, under Release 2.1, were found in a review of the plan for power and cell recovery. Each row gives the failing case, its severity, the fix, and the test or run that now covers it. Test names are runs of the top-level testbench (``+test=NAME``). ``release`` is ``make signoff`` from a clean checkout of commit 22f204a, the run of release 1.0 (runs/, the release 1.0 record). Rows G1 to G5 are covered by ``release 2.0``, which is ``make signoff THREADS=8`` from a clean checkout of commit c1c69ac, by CI, and by the path class report of the same layout (``make classes``). The figures of ``release 2.0`` below were first recorded by ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` in the working tree at commit 7587805, which has the same layout inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A decay of count - (count >> k) never takes counts below 2^k to zero, so a trace never fades (k = 3 leaves 7 for ever).
     - serious
     - The decay subtracts ceil(count / 2^k), giving floor(count x (1 - 2^-k)). k = 0 clears.
     - ``decay``: k = 0, 1, 3 and 15 from counts 1 to 2^k and at saturation, word by word against the model.
   * - R2
     - Columns of three facing pairs with 160 um channels do not fit the outline, and the channels would be 70% full.
     - serious
     - Three columns of two facing pairs, 250 um channels, two spines and a south band. Other bank counts are arranged before they are chosen.
     - The floorplan check in CI, and the placement records in runs/ (channels 31 to 45% used, one track of trial-route overflow).
   * - R3
     - ``fft_ready`` from free row-buffer entries alone accepts four rows too many while bins are in flight, and they are lost in a decay stall.
     - serious
     - ``fft_ready`` from credits: free entries less the bins in flight. The row buffer holds at least the magnitude latency plus two.
     - ``stalls``: decay and readout started with the row buffer full under back-to-back input, long segments, ``bmp_ready`` held low.
   * - R4
     - Forwarding on address match alone gives slot B a stale word when slot A of the same bank is idle (rows 5, 7, 8, 8, 7 in columns 4 to 7 lose a hit).
     - serious
     - Forward only where slot A's operation in that bank writes and the word addresses match.
     - Bank frame protocol model, and ``forwarding_framing``.
   * - R5
     - Holding ``scan_en`` constant in both modes fails the sign-off constraint check and leaves its tree untimed.
     - serious
     - ``shift`` holds only ``test_mode`` = 1 and times ``scan_en`` with its port budget.
     - ``signoff run --early`` in CI, and the sign-off timing in both modes in ``release``.
   * - R6
     - A reset on one side of the register port can complete a transfer with cleared data or corrupt the held words.
     - serious
     - ``rst_n`` also held on the port side, held words without reset, a new request only after the synchronized acknowledge reads low, minimum reset lengths in the specification.
     - Register-port protocol model, and ``resets``.
   * - R7
     - An engine reset while bin 100 is offered renumbers it as bin 0 and compares it with mask word 0, and every later spectrum stays shifted.
     - serious
     - The index restarts at every accepted ``fft_last``, bins are discarded after ``rst_n`` until the first ``fft_last``, and early or missing ``fft_last`` ends the spectrum and is counted.
     - ``forwarding_framing``: a reset in mid-spectrum, early, late and missing ``fft_last``.
   * - R8
     - A BIST started in mid-spectrum mixes March operations with hits and feeds March data to the trigger compare.
     - minor
     - BIST waits for a spectrum boundary with the input stopped and the pipeline drained, owns all 13 SRAMs and holds ``trig_hit`` low.
     - ``bist``: BIST requested mid-spectrum, and the BIST run on the final netlist.
   * - R9
     - Hold on the SRAMs' DIN and address pins needs 900 to 1,800 delay cells that the area budget left out.
     - minor
     - Counted in the bank area and the layout's cell budget.
     - Hold slack at both corners in ``release``: 1,121 hold cells on SRAM inputs (1,352 in all) and +0.100 ns of hold at the fast corner, the least margin being on an SRAM's data input. The earlier layout had 901 of 1,033 and +0.050 ns (runs/, the routing close and power-grid via records).
   * - S1
     - ``rst_n`` falling just before a ``clk`` edge clears the SRAM enable and address registers inside the SRAM's setup window, which can disturb stored words. ``fft_ready`` and ``reg_ack`` fall at any time into logic that is still running.
     - serious
     - Both resets are registered on assertion as well as release in each domain, only the synchronized resets are used inside, and clock gates are open during reset.
     - ``resets``, and recovery and removal timing in ``release``: least slack +2.07 ns for recovery and +0.27 ns for removal over both modes and every corner.
   * - S2
     - Bins accepted in consecutive cycles read the mask SRAM in consecutive cycles. A register access given the cycle after each bin's read would take a bin's read, and the bin would be compared with the wrong limits.
     - serious
     - Bins may be accepted back to back. A bin's mask read always wins, and a register access waits unacknowledged for a free cycle.
     - ``registers``: a mask write during back-to-back bins.
   * - A1
     - The first synthesis put 13 banks nearest the planned cell count, but a thirteenth SRAM has no partner. A seventh pair in a column makes the stack 1,295 + 2 x 191 + 250 = 1,927 um tall in a core of 1,697 um, and a fourth column does not fit the width.
     - serious
     - The lone bank stands mirrored at the south edge under the east column, with 171 um of rows above it for its logic and the east pins above its halo. It is also the SRAM farthest from the supply tap line (657 um), so its drop is checked.
     - The floorplan check in CI and in ``release`` (the lone bank's place and orientation), the 13-bank placement record in runs/, and the sign-off's static IR check with the SRAMs' access energy counted in full (row G3): 0.688% on ``VDD`` and 0.734% on ``VSS`` against 1.6% for the base in the release 3.2 run. The 0.35% and 0.39% of ``release`` left out most of the SRAM energy.
   * - E1
     - The first model patch of revision 2 restarted the period count when the bench applied the clear, after its acknowledge. It could not give the outcomes that the specification allows and the RTL gives when a clear meets a spectrum's end: that spectrum counted toward the running period while SPECTRUM_COUNT counts it after the clear, or toward no period (no sweep at DECAY_PERIOD = 1).
     - serious
     - The model restarts the count in a window, from the spectra certainly drawn when the request goes out to those accepted at the acknowledge, with one candidate bitmap for each place of the restart, and a sweep due only in the candidates that complete a period.
     - ``clear_race``: a clear as periods of 2 and 1 end, the last bin offered from 30 cycles before to 12 cycles after the request, every outcome checked by a readout, and ``clear_period``.
   * - E2
     - The text named the cycle in which the engine performs a register access without saying where it lies at the ports, and did not say how the new period relates to SPECTRUM_COUNT after a clear.
     - minor
     - Register port: the access takes one ``clk`` cycle after ``reg_req`` is sampled high and before ``reg_ack`` rises. Persistence decay: every spectrum that counts toward the new period after a clear also counts in SPECTRUM_COUNT after it.
     - ``clear_race`` checks the SPECTRUM_COUNT rule, and ``clear_period`` the counters' range after each clear in traffic.
   * - E3
     - The text did not cover COMMAND.decay written together with clear_counters (COMMAND = 0x9), and did not mark the clear's restart as revision 2 in the sentence that states it.
     - minor
     - A sweep requested in the same write as the clear stays pending and runs, and the restart by a clear is marked as revision 2.
     - ``clear_period``, phase "decay and clear in the same COMMAND write": the requested sweep before the next spectrum, the periodic one after the second.
   * - E4
     - The integration notes gave the ID of release 1.0 (0x44450D01) for bring-up.
     - minor
     - The integration notes give 0x44450D02 for release 1.1 and name release 1.0's value.
     - The bring-up table of the integration notes, and the ID check in ``clear_period``.

Release 2.0
-----------

The review found four serious faults in the plan of the faster grade, and the plan was changed as the Fix column says. The reading of the update loop's change found no functional fault and four minor points, gathered in row G5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bank read budget counted the setup of a plain flop, about 0.2 ns. The read-data flops become sg13g2_sdfrbpq_1 at scan insertion, whose D setup is 0.31 to 0.33 ns at the slow corner. At 140 MHz with the planned SRAM clock lead of 0.3 ns the read kept only a few hundredths of a nanosecond, and any lead below about 0.27 ns failed.
     - serious
     - The grade is 135 MHz (7.407 ns), where a lead of 0.15 ns gives 0.15 ns of slack and the chosen 0.20 ns gives about 0.20 ns. At 140 MHz every bank would need a lead of 0.42 ns, which the tree cannot hold inside the skew limit, so that grade is not offered. The plan derives the ceiling from the macro's and the scan flop's views (Timing budgets).
     - Setup slack of every read-data flop at the slow corner, reported per bank by ``make classes`` after routing: +0.220 ns (bank 4) to +0.258 ns (bank 5) in ``release 2.0``'s layout. Sign-off's worst setup slack in ``func`` at the slow corner is that of bank 12's read, +0.229 ns.
   * - G2
     - The release 1.0 tree aimed each SRAM clock 0.15 ns ahead of the mean of all flops within 400 um, on placement estimates, and took any later arrival. Extracted, bank 9's SRAM clock came within 2 ps of its own flops and the mask SRAM 0.43 ns ahead. At 135 MHz a bank with no lead fails its read, and a wider aim breaks the 0.6 ns skew limit.
     - serious
     - Each SRAM clock is aimed 0.20 ns ahead of the earliest read-data flop of its own bank and held to 0.17 to 0.23 ns on extracted clocks at the slow corner, with every sink inside the skew limit.
     - The project's clock check in ``make check-targets`` reports the lead of every SRAM over the earliest read-data flop of its own bank at three corners and fails outside 0.17 to 0.23 ns at the slow corner. In ``release 2.0`` the leads at the slow corner are 0.198 ns (bank 2) to 0.217 ns (bank 1) and 0.190 ns at the mask SRAM, and the skew over all 4,342 sinks is 0.346 ns. ``make test-cases`` shows the check failing on its bad input, bank 5 led by 0.471 ns.
   * - G3
     - The typical bank macro view gives 68.9 pJ a read and 80.0 pJ a write, so 13 banks busy in every cycle draw 116 mW at 120 MHz and 131 mW at 135 MHz. The release 1.0 sign-off gave 38.86 mW for the whole block on the workload run, less than the banks' own access energy over that run. Counted in full, the macros' power would bring the static drop near the 1.6% limit on VSS.
     - serious
     - Find why the sign-off's power leaves out part of the macros' energy, take the peak power again with it, and check the static drop on both rails at that power. If the drop passes 1.6%, straps go over the banks. The chip grid's share of the drop is stated again with the new figure.
     - Per-instance macro power of the sign-off's power run compared with the access counts times the view's energies (``make macro-power``), and the sign-off's IR check at the new power (runs/, the SRAM access energy record). In ``release 2.0`` the workload's busiest 1,024 cycles gave 159.06 mW, 130.56 mW of it in the SRAMs within 0.1% of the count, and a static drop of 0.74% on ``VDD`` and 0.85% on ``VSS`` against 1.6%, so no straps were added. Since release 2.2 the window is the peak run's drawing span (row V2). The chip grid's share is stated again in the integration notes.
   * - G4
     - A readout read issued in cycle t reaches the output register at t + 6 and returns its credit at t + 7, and seven credits in a 3-bit count keep one word per cycle. A stage added on the slot bus or the gather makes the loop eight cycles. The readout then sends 7 words in 8 cycles (about 7,600 cycles for 6,656 words), or, with the FIFO one deeper, eight credits wrap the count to 0 and the readout never starts. The testbench measures neither.
     - serious
     - A stage in the readout loop adds a credit and widens the count, and comes with a bench run that measures the readout at one word per cycle.
     - No stage was added to the readout loop in release 2.0 and its credit count is unchanged, so the rule stands for any later change. The readout class keeps +1.139 ns after routing at the slow corner (+0.873 ns in the first layout at the grade).
   * - G5
     - The update loop failed by 0.357 ns before the flow's repair, so each bank lane got its own register copy of the decay exponent (``request_shift``). The reading of that change found no functional fault: the copies load exactly as the single register did, have no reset as it had none, and differ from it in no mode. Four minor points remained. (1) The keep attribute on the copies was not needed, since synthesis keeps equal registers apart, and it cost 311 cells. (2) With the SRAM clocks still aimed as in release 1.0, the worst bank read fell from +0.156 to +0.015 ns after routing. (3) The documents still described the loop's RTL as unchanged. (4) Flops without a functional reset become scan flops with a reset pin, which is tied off through chains of 4 to 31 repair buffers. The change made this older weakness slightly worse, with 3,957 such flops behind 1,174 buffers against 3,799 behind 1,087 before.
     - minor
     - (1) The attribute was dropped. (2) Fixed by the SRAM clock lead of row G2, aimed per bank. (3) The plan, integration, verification and floorplan notes were brought up to date. (4) Listed and not fixed. The buffers hold a constant level, so they cost area and leakage.
     - The sign-off's function checks in CI and in ``release 2.0``: 12 bench runs pass, 717 of 717 lines and 311 of 312 branches covered, mutants 28 of 30 and 18 of 20 with the same four survivors, and equivalence proved. The bank reads keep +0.220 to +0.258 ns after routing in the class report. Point (4) is covered by no check.

Release 2.1
-----------

One reviewer read the requirements, the whole plan with its section on release 2.1, and the released design's documents, RTL, constraints, flow and run records, and recomputed the targets. The review found four serious faults and three minor ones, and the plan was changed as the Fix column says. ``make power-windows`` takes the sign-off's power on the whole workload window and on the peak span, broken down by group and by unit. Release 2.0's figures are in the release 2.0 power baseline and release 2.1's in the release 2.1 run record, both in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power targets disagreed. The whole workload window drew 94.20 mW, 70.92 mW of it in the SRAMs and 23.29 mW outside them. A cut of 10% outside the SRAMs is 2.33 mW, or 2.5% of the whole, so the planned 5% of the whole could be met only by dropping about 3,960 of the window's 19,968 decay writes, which the plan did not name.
     - serious
     - A single power target of at least 15% less outside the SRAMs on the whole window, with the SRAM power on that window and the power on the peak span not higher. Decay write-backs of all-zero words may be dropped, and the banks drop them. Measured again on release 2.0's layout by the same commands, the power outside the SRAMs is 24.783 mW, so the target is at most 21.066 mW.
     - Power by group and unit on both windows from ``make power-windows``, on release 2.0's layout (the release 2.0 power baseline) and on release 2.1's (the release 2.1 run record).
   * - P2
     - ``held_write``, ``held_address`` and ``held_wdata`` (45 flops) load only on ``take``. Behind a gate that is open in reset, with the load enable moved into the gate, they load the port's inputs at every ``reg_clk`` edge of ``reg_rst_n``. With ``take`` at R0, ``reg_rst_n`` asserted at R0 + 6 ns for 80 ns and ``start`` capturing the held words at R0 + 20.3 ns, just after the ``reg_clk`` edge at R0 + 20 ns reloaded them, a register or mask word gets a value that was never requested. This is row R6 again.
     - serious
     - A register that the other clock samples keeps its load enable, and a gate on it opens only for that load and never in reset. The held request words stay on the free ``reg_clk`` with their load enable ``take``. ``held_rdata`` is sampled on ``reg_clk``, and its gate opens only for ``register_access | mask_done``, never in reset, with the load enable kept behind the gate.
     - The bench's ``resets`` run (the written word whole, old or new) on the RTL and on both netlists, in the sign-off's bench and gate-level simulation. It passes on release 2.1's RTL.
   * - P3
     - Decay and readout start when no spectrum is open, while ``fft_ready`` stays credit-based, so bins accepted just before the start are still in the nine-stage magnitude pipeline. A rasterizer gated for the sweep misses their row writes, the bitmap loses segments, and the row FIFO's credit count drifts until it overflows (row R3). A mask trigger gated the same way holds a violating bin for 1,024 cycles, or 6,656 during a readout, against 12.
     - serious
     - Every new gate's enable comes from its own unit's work (a stage valid bit, a write into a FIFO entry, a pass that loads), never from the scheduler's mode.
     - The bench's ``trigger`` run (violations with the row FIFO full and during a readout held by ``bmp_ready``) and its bitmap runs against the model (``throughput``, ``workload``, ``decay``, ``stalls``). On release 2.1's RTL every run passes, with ``trigger_latency`` 11 and ``spectrum_cycles`` 512.
   * - P4
     - The kit's Liberty gives a default maximum fanout of 8, so 3,957 flops need at least 495 tie cells, and removing the 1,174 buffers saves at most 679 cells. One tie cell per flop would add 2,783. The planned 1,000 fewer cells then rested on hold multiplexers replaced by gates, which the plan did not count.
     - serious
     - Each tie cell feeds up to eight neighbouring flops with no buffer in between. The target is at least 500 fewer cells and 3% less area, with the hold multiplexers that gates replace (963 flops lose theirs) and the corrected repair margin counted toward it.
     - The tie check of the final netlist, and the cell count by type of both releases' final layouts (``make cell-count``). Release 2.0 has 39,686 cells, 616,783.5 um2 and 986 buffers and inverters on tie nets.
   * - P5
     - Each of the 94 spare groups holds an ``inv_2`` with its input on a tie-low, because the specification asks for spare inputs to be tied, so "no inverter driven by a constant" fails on them.
     - minor
     - The figure is taken outside the spare groups.
     - The project's tie check of the final netlist, which leaves out the spare groups and is seen to fail on a netlist with a buffer and an inverter behind a tie cell (``tests/cases/tie_chain.v``).
   * - P6
     - The gather's ``group_data`` already sits behind the readout's gate. What toggles without a readout is each bank's read data on the spines, which must load on every read for the update loop and has no room for logic before it (+0.22 ns). A gate per bit at each bank's tap would cost 832 cells for little saving.
     - minor
     - The gather leaves the data-gating list, and the read-data registers and spines are named as not gated in the plan.
     - Power by unit on both windows from ``make power-windows``. In release 2.0 the 13 banks take 13.0 mW and the readout 3.2 mW of the 24.8 mW outside the SRAMs on the whole window.
   * - P7
     - ``routed_setup_margin`` was 1.05 ns in the flow's settings, where 0.05 ns was meant. The finishing stage repaired until setup reached 1.05 ns, which the bank read never does, so all three rounds upsized every path under 1.05 ns.
     - minor
     - The margin is 0.05 ns. After the routed setup repair, cells with more setup slack than the margin are sized down, and hold is repaired last at the fast corner.
     - Routed timing and cell area by type of release 2.1 against release 2.0, in the release 2.1 run record. Release 2.0 keeps +0.220 ns on the bank read after routing, with 39,686 cells and 616,783.5 um2.

The review did not check the power breakdown, which was not yet measured, the empty words in the peak span, how the tree builder balances gates added near the leaves, hold at the fast corner after sizing down, or whether mutants drawn in new gating logic stay above the mutant check's bars. The breakdown of release 2.0 has since been measured. On release 2.1's RTL the mutant check catches 28 of 30 and 18 of 20, with one survivor in new logic (Verification, Mutants). The other points are judged on the release 2.1 layout.

Release 2.2
-----------

Rows V1 to V8 were found in a review of the plan for release 2.2, which closes the listed gaps of the revision 2 bench, takes power on the specification's peak workload and trims every SRAM clock lead into its band. The review found four serious faults and four minor ones, and the plan was changed as the Fix column says. ``release 2.2`` below is ``make signoff THREADS=8`` with ``--record`` from a clean checkout of 1077b0d, recorded as f5de32d, and the release 2.2 record in runs/ holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - At the workload's settings (REF_LEVEL 100 dB, ROW_SCALE 1.125) row 0 needs a level code of at least 25,373, and a noise bin turned by a random angle truncates to 25,372 at 45 degrees, so random noise almost never reaches row 0. Filling the bitmap with exact levels at random would still take 169 to 306 spectra, five to ten times the workload run.
     - serious
     - The peak run fills the bitmap with one spectrum of axis-aligned bins alternating between rows 0 and 103, about 4,100 cycles, and checks it by a readout against the model before the noise starts.
     - The ``peak`` run's fill readout, which must match the model and hold a count in every word.
   * - V2
     - With every segment one whole pass of 13 rows at one bin every two cycles, 1,024 cycles of drawing hold about 131.96 mW of counted SRAM access energy, slightly above a full decay sweep (130.68 mW), and the logic draws more while drawing. Segments of "at least NUM_BANKS rows" would use only part of the bank slots.
     - serious
     - The peak run's noise has whole-pass segments. Its busiest 1,024 cycles of drawing and its full decay sweep both go through the sign-off's power check, and the busier by total power is the sign-off's window.
     - ``make power-window-peak`` and ``make power-window-other`` on both spans, first on release 2.1's layout to choose the window and then in ``release 2.2``, and the sign-off's power and drop on the chosen span.
   * - V3
     - The lead trim after routing chose between leaf sizes, whose steps are about 0.02 ns, and a delay cell adds about 0.11 ns a step at the slow corner. On the layout of 4634ee7 bank 0 ended 0.023 ns off its aim, and the flow read 0.177 ns where the clock check read 0.168 ns.
     - serious
     - The trim is judged by the clock check's own figure, keeps the best choice it has seen, and takes fine steps from the leaf's place and feed rather than from delay cells. A change on the mask SRAM's leaf is held against hold at the fast corner.
     - The clock check on the layout of 4634ee7 and on the release layout (runs/, the SRAM clock trim record), and the sign-off's hold in ``release 2.2``.
   * - V4
     - Every run of the release 2.1 bench reads the ID first, so a revision 3 would fail all of them.
     - serious
     - At revision 3 the bench of release 2.1 runs in a scratch copy with only its ID expectation changed, and the runs expected to fail are listed. The function stayed at revision 2, so that bench runs unchanged.
     - ``make bench-regression BENCH_COMMIT=c3c4fe4``, the release 2.1 bench on the release 2.2 RTL through the sign-off's design and bench checks.
   * - V5
     - The clear_period run already cuts a clear by ``rst_n`` in ``reg_clk`` cycles -1 to 5, so the gap was stated too wide.
     - minor
     - The gap is cycles 6 and 7 of a clear, every cycle of a DECAY_PERIOD write, and every cut by ``reg_rst_n`` or by both resets.
     - The ``meeting`` run, which cuts both transfers by each reset and by both in every ``reg_clk`` cycle 0 to 7, 48 cuts in all.
   * - V6
     - ``rst_n`` clears the scheduler in every cycle and ``reg_rst_n`` leaves the core running, so whether a pending sweep survives has one answer per reset, and with both resets DECAY_PERIOD reads its reset value whatever the cycle. A meeting of a periodic and a requested sweep with DECAY_SHIFT of 0 clears the bitmap under either reading.
     - minor
     - The specification states those outcomes once per reset (Resets during a DECAY_PERIOD write or a clear) and lists the free ones, and the cases that no port can tell apart are listed in the verification notes. The meeting of two sweeps runs with DECAY_SHIFT = 1.
     - The ``meeting`` run and the verification notes' list.
   * - V7
     - Under noise and decay an edge-row word gains a count only rarely, so about 91% of the 128 edge-row words are zero again at each later sweep. The filled bitmap does not last.
     - minor
     - The plan and the integration notes call the filled bitmap a transient, and the full sweep an upper bound for that case.
     - The plan (Power) and the integration notes.
   * - V8
     - The power check simulates its run on the final netlist. A random fill would put the window 1.3 to 2.3 ms into the run, 30 to 55 minutes of simulation.
     - minor
     - The deterministic fill of V1 keeps the peak run short: 23,063 cycles, 171 us, with the window ending at 99,403 ns.
     - The CI time and the power check's time in ``release 2.2``.

The review did not check whether the rasterizer draws a segment of exactly 13 rows in one pass at every phase of the bank interleave, the logic power of the new spans, or the outcomes of the cut transfers in the RTL. The ``peak`` run checks each segment's span and the model the bitmap, and the peak span's counted SRAM access energy (131.98 mW) is what full passes give. The logic power is measured in ``release 2.2``, and the ``meeting`` run drives every cut transfer against the RTL.

Release 3.0
-----------

Rows D1 to D6 were found in a review of the plan for release 3.0, which adds the 1K-word derivative ``density_engine_1k`` and keeps the base's hand-off at release 2.2. The review found one serious fault and five minor ones, and the plan was changed as the Fix column says. ``release 3.0`` below is ``make -j2 signoff THREADS=7`` with ``--record`` from a clean checkout of cdcabb5, recorded as 19c0257, and the release 3.0 record in runs/ holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Rows derived from the depth double the workload's segment spans. At the base's levels and twice the rows per dB the noise would span 20 to 26 rows, two passes a bin, and a spectrum would take about 1,000 cycles against the goal of 512.
     - serious
     - In this bench ``spectrum_cycles`` comes from the throughput run, which keeps the reset scale and checks that every segment stays within 13 rows in both designs. The workload run draws noise generated in rows, so its passes per bin stay as in the base (1 to 4 passes, 88.6% of bank slots filled against 88.9%). The other runs cover rows 104 to 207, the peak run sets its own scale (100 dB, 2.25 rows per dB) so that its fill reaches rows 0 and 207, and the integration notes give the stall rate on noise at the derivative's reset scale.
     - ``spectrum_cycles`` of the derivative's throughput run and the peak run's fill readout in ``release 3.0``.
   * - D2
     - The derivative's peak is about 182 mW, not 176 mW, and the drop estimate had no basis.
     - minor
     - The plan derives the peak from the access energies and the clock, and the drop on the base's grid from its measured 0.766% by the two scalings (0.90% to 1.13%), before the first routed run. The integration notes give the tap currents.
     - The derivative's power and drop on its peak run in ``release 3.0``, and ``make tap-currents``.
   * - D3
     - The bank read has no slack without the SRAM clock lead at 8.333 ns.
     - minor
     - The lead band of 0.17 to 0.23 ns is a target of the derivative, and the read slack of every bank is recorded.
     - The clock check and the sign-off's setup on the derivative's release layout.
   * - D4
     - The spines are narrower once the edge halos are counted.
     - minor
     - The floorplan notes state the width and count the routed wires across each spine against its tracks before the outline is frozen.
     - The derivative's floorplan notes (Spine tracks) and the global-route overflow of its layouts.
   * - D5
     - ``sram_1024x64`` and the depth-16 branches never elaborate in the base, so the base's coverage and mutants never reach them.
     - minor
     - Both configurations run coverage and mutants, and the README says where each runs.
     - The derivative's coverage and mutant figures in ``release 3.0``.
   * - D6
     - A main-line rebuild of the base is not the database that the chip signed.
     - minor
     - In release 3.0 the base's hand-off stayed release 2.2 from its own commit, and the main line's base build was checked by equivalence against release 2.2's RTL, release 2.2's bench, its verdict and record, and the release 3.0 run record says whether its netlists and DEF came out byte for byte. From release 3.1 on the hand-off is the main line's own release build, still proved against release 2.2's RTL and bench, and release 3.3 compares two clean builds of the release commit file by file.
     - ``make equivalence-release``, ``make bench-regression BENCH_COMMIT=f5de32d`` and the base's part of ``release 3.0``.

The review did not check the clock insertion over the larger die or the bench's simulation time at the new depth, for which the plan gave no figures.

Release 3.1
-----------

Rows S1 to S5 were found in a review of the plan for release 3.1, which adds the electromigration analysis of both designs' supply grids and fixes the derivative's reset tree. The review found four serious faults and one minor one, and the plan was changed as the Fix column says. ``release 3.1`` below is ``make -j2 signoff THREADS=7`` with ``--record`` from a clean checkout of 65cc922, recorded as 2d5c3ad, and the release 3.1 record in runs/ holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fixed +0.20 ns ``func`` target for the derivative fails inside the SRAM clock lead band. Once the reset path is fixed a bank read is the worst path, and its slack follows its SRAM's lead by 0.02 to 0.03 ns, so a lead at the band's floor of 0.17 ns gives about +0.19 ns while every clock target passes.
     - serious
     - The target is on the reset's own paths: at least +1.0 ns on every path from the core reset synchronizer, clock gate enables and recovery included, at the slow corner. Each bank's read slack is recorded under the lead band.
     - The sign-off's setup and recovery on the derivative's release layout, ``make classes-signoff`` (class ``core reset``) and the bank read slacks of the same report.
   * - S2
     - The clock tree stage already strips the core reset's repeaters and builds ``core_reset_tree`` in clusters of eight, so a tree built earlier would be stripped again. The long string of single-load buffers is added afterwards, and the path classes gave the reset +1.386 ns because none of them ends at a clock gate's enable.
     - serious
     - The string was traced to the repair after the tree and its cause to a leaf cluster that took loads from two bank channels on either side of a bank. The derivative's settings now bound the reach of the fanout trees' clusters (``fanout_cluster_span``), and ``make classes`` gained the classes ``gate enables`` and ``core reset`` and takes the worst path over every path group. The base does not set the span, and its clock tree stage writes the same DEF as before.
     - The derivative's sign-off timing before and after, ``make reset-tree`` on both layouts, and the base's clock tree DEF compared with ``cmp``.
   * - S3
     - The router's grid analysis runs before decap and detailed routing, on ``VDD`` alone and without the SRAM access energy, so its currents are about 18% low and a 1% check of its tap sum could never hold.
     - serious
     - The EM check (``checks/em.py``, ``make check-em`` and a step of ``make check-targets``) reads the sign-off run's own per-segment currents of both nets, scales them by 1.25, takes widths and cuts from the final DEF and holds the taps' sum to the run's ``power_mw`` within 1%.
     - ``make check-em`` in ``release 3.1`` and its two bad inputs in ``make test-cases``.
   * - S4
     - The current table was built on a Metal5 tap line that no heavy tap touches. The tap line is cut short of every SRAM, every base tap and the derivative's taps 0, 2 and 3 stand over banks, and their current turns sideways in the SRAMs' own 3 um Metal5 straps.
     - serious
     - The table and the remedies are on the straps and cuts over the banks. The check's first reading put the strap beside a tap at 1.088 in the base and 1.397 in the derivative. The SRAM Metal5 straps within 60 um of the tap line are now 6 um wide in both designs, and the rest keep 3 um, because 6 um over whole banks broke detailed routing over them.
     - The EM check's worst ratios by element kind and by layer, before and after, in the release 3.1 record.
   * - S5
     - The kit's limits hold for 11 years at 105 C, cooler than the slow corner's 125 C, and Black's equation puts the 125 C limit at 0.50 to 0.58 of the stated one, which is more than the 1.25 margin on power.
     - minor
     - The process specification gives no rule for other temperatures, so the check derates by Black's equation with n = 2 and the more severe 0.9 eV, a factor of 0.500, and prints it.
     - The derating line of the EM check's output in ``release 3.1``.

The review did not check the SRAMs' internal supply networks, the chip's TopVia2 and TopMetal2 at the taps, or the dynamic drop. The solver joins each SRAM's supply pins at one node at mid-height, so the EM check lists the SRAMs' own Metal4 pin segments and does not hold them (see the release 3.1 record).

Release 3.2
-----------

Rows K1 to K6 were found in a review of the plan for release 3.2, which adds a spare register to every spare group of both designs and builds revision 3 of the derivative (CONTROL.single_shot) as a metal-only ECO on its release 3.2 layout. The review found four serious faults and two minor ones, and the plan was changed as the Fix column says. ``release 3.2`` below is ``make -j2 signoff THREADS=7`` with ``--record`` from a clean checkout of 5237ad3, recorded as a5d368f, and the release 3.2 record in runs/ holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A clear taken from ``trig_hit``, four registers after the compare stage's raise, lets a second trigger through: a violation at bin 255 raises at edge e and one at bin 0 of the next spectrum, two cycles later, raises at e+2, while the clear lands at e+4.
     - serious
     - The clear is taken from the compare stage's raise at the same edge (``_16745_``, the D of ``stage8_hit``, in the ECO). The specification says that CONTROL can read trigger_enable as 0 up to four cycles before ``trig_hit``.
     - The single_shot run's cases "bins 255 and 0" and "read about a clear" against the model; a design with the clear on ``trig_hit`` fails them (verification notes, Revision 3). The ECO's equivalence with the patched RTL.
   * - K2
     - trigger_enable is clocked by the register file's gated clock, which opens only for reset, an access or a mask transfer, so a raise with no access in progress leaves it set, and the number of triggers depends on how software polls.
     - serious
     - The gate's enable also takes the clear (``single_shot & raise``), so trigger_enable sees the edge. The gate ``u_engine.u_control_registers.u_clock_gate.u_cell`` is among eco1's frozen exceptions.
     - The case "no access between" of the single_shot run, and the ECO's equivalence with the patched RTL (``equiv`` and ``rtl`` in eco1's sign-off).
   * - K3
     - A register added beside the NOR2 gives a group 10 tied inputs, so a second tie cell under the fanout limit of 8, and the base's spare share reaches about 1.57% against the spare check's 1.5%.
     - serious
     - The register takes the NOR2's place: NAND2, inverter and ``sg13g2_sdfrbp_1`` with 8 tied inputs on one tie cell. The share stays near 1.05%, and the added area is 5,400 um2 in the base and 5,109 um2 in the derivative.
     - The spare and tie checks on both release layouts (``make check-targets``, ``make check-ties``), and the spare check's bad case in ``make test-cases``.
   * - K4
     - The release 1.1 mapping script stops at a register that the layout lacks, takes only inverters, NANDs and NORs, never uses a spare's output, builds circuits of at most three nets and edits only data, reset and set pins.
     - serious
     - The plan is a committed table of connections (``eco/plan.tsv``), held to the layout by ``scripts/eco_plan.py``, which also writes the ECO's scan order. The mapping script was removed.
     - eco1's ``equiv``, ``rtl`` and ``frozen`` checks and its goals (no cell added, removed, resized or moved, 36 nets rerouted), and ``scripts/eco_plan.py``'s bad case in ``make test-cases``.
   * - K5
     - The floorplan and scan check counted every cell with a scan data pin as a scan register, so free spare registers fail "in exactly one chain" on both main lines, and the ECO's make passed the release's scan order, so the shift simulation would miss the register that joined a chain.
     - minor
     - Every check that counts scan registers lists free spare registers apart and holds every functional register to one chain. The ECO writes its own scan order, with the new register in chain 1.
     - The floorplan and scan check and the scan shift simulation on both release layouts and on the ECO's netlist, and their bad cases in ``make test-cases``.
   * - K6
     - The plan named ten spare kinds where the route stage takes three, so there is no spare MUX2, and a new register on the gated clock without a hold multiplexer is loaded by any access.
     - minor
     - The groups' real contents are named, and single_shot holds through a multiplexer of three spare NAND2 and an inverter on CONTROL writes.
     - The single_shot run's case "other addresses" and the ECO's equivalence.
