Protocol models
===============

Two parts of the engine read state in one cycle and write it in a later one, or pass it between clocks: the bank update pipeline and the register port. We check both with small Murphi models in ``model/murphi``, sized at the smallest point where requests collide. ``make model`` generates each verifier with Rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two threads with a limit of five minutes. It runs outside CI and needs the Debian package ``rumur``. Besides the passing checks, ``make model`` runs every faulty variant below and fails unless each one is caught with its expected message.

Bank frame model
----------------

``bank_frame.m`` follows the banks one ``clk`` edge at a time, through the 4-cycle frame of the specification (section "Bank frames and the update loop"). Every bank runs the same frame. Slot A is read at cycle 0 and written at cycle 2, slot B is read at cycle 1 and written at cycle 3, and the read-data register captures each word one edge after its read. The forward register loads A's written word at cycle 2 wherever A writes, and B takes it in place of its own read data wherever A's operation in that bank writes and the word addresses are equal. A bank with no operation in a slot keeps nothing that the model lets the logic read, so a design that looks at an idle slot's address stops the run.

The scheduler fills each slot from, in order of priority, a running decay sweep, a running BIST, or the head of the rasterizer. A due readout leaves the slots empty and takes the banks at the next frame start. The head holds its slot until taken, and its hits are chosen freely when it is taken, one word and lane or none per bank. This covers every pass the rasterizer can make and more. Readout, decay and BIST requests arrive at any edge.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Banks
     - 2
     - 12
   * - Words per bank
     - 2
     - 512
   * - Counts per word
     - 1 (2 in the lanes run)
     - 4
   * - Count range
     - 0 to 3 (0 to 1 in the lanes run)
     - 0 to 65,535
   * - Decay shift k
     - 1
     - 0 to 15
   * - March C- operations per bank
     - 20
     - 5,120
   * - Readout words
     - 4
     - 6,144

The lanes run (``bank_lanes``) is the same file with one bank, two lanes and one-bit counts, so that the rewrite of untouched lanes from the forwarded word is exercised.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - Data
     - A reference memory takes every request in the order the scheduler issues it, with saturating hits, the decay as floor(count x (1 - 2^-k)) and BIST writes. At every frame end each word equals the reference.
   * - Order
     - Hits and decay do not commute, so any reordering of writes shows up in the data check. Readout words must come out in row order, each once, each equal to the reference.
   * - Decay arithmetic
     - At the start state, count - (count >> k) - (low k bits not zero) is compared with the floor form for every count and k from 0 to 2.
   * - BIST
     - Every March C- read compares equal. No BIST operation shares a frame with a hit or a decay, and no readout, sweep or rasterizer slot is taken while BIST runs.
   * - Readout
     - While the readout owns the banks no slot operation is in flight, and it starts only at a spectrum boundary. A sweep also runs only at a boundary.
   * - Progress
     - Counted in frames: an offered slot is taken within 4, a due readout starts within 10, a due sweep within 12, and a drained BIST request within 4. Rumur's deadlock check is on as well.

The wait limits are the smallest that pass at these sizes. Rumur's liveness properties were tried first, but their final pass was far too slow at this state count, so progress is checked by these bounded waits instead.

What the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We had to decide the following to close the model. Each one holds in the passing run.

- The forward register loads only when slot A writes. B forwards only where A's operation in that bank writes and the addresses are equal. Nothing reads a request register whose slot has no operation.
- At each spectrum boundary a pending readout runs first, then a pending sweep, each at most once. A request raised after its kind has been served at that boundary waits for the next one, so a stream of requests cannot hold the input off for ever. The rasterizer's slots wait while either is due.
- A sweep may start in slot B right after the spectrum's last slot in slot A, and its last slot may share a frame with the next spectrum's first hit. Forwarding covers both orders.
- A readout starts at a frame start, once the previous frame has written, and frames resume at the first frame start after its last word is captured. The frame counter runs freely through a readout. The readout does not change the bitmap.
- A BIST request lowers ``fft_ready``. The scheduler draws the bins already accepted, then starts BIST at a frame start with no slot in flight. Readout and decay requests raised during BIST wait until it ends. The model lets a readout or sweep that is already due at that boundary run before BIST, while the design runs BIST first (interface specification, Scheduling of bank work). Both orders keep exclusivity, data and progress, so the model does not fix the order.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The row FIFO, its credits and the magnitude pipeline. At a BIST request at most one bin is modelled behind the rasterizer head.
- ``bmp_ready`` back-pressure, which only stretches a readout while nothing else can reach the banks. It was in the first version of the model, which ran past five minutes.
- More than one k in the state space. A run with k from 0 to 2 had 11.8 million states and took 401 s on one thread, too close to the limit. The arithmetic for other k is checked at the start state and belongs to the reference model. The model therefore says nothing on when k is sampled, and we propose that a sweep takes k when it starts and keeps it to its last write.
- The mask SRAM, the BIST fail flags' read-out and the ``trig_hit`` hold during BIST.
- With an even word count, March C- never puts a BIST write in slot A and a read of the same word in slot B, so BIST does not exercise that forward. Hits and decay do.

Register port model
-------------------

``register_port.m`` follows the request and acknowledge handshake of the specification (section "Clocks, resets and modes") with ``clk`` and ``reg_clk`` edges interleaved. Between two ``reg_clk`` edges there are one to three ``clk`` edges, which covers the design's ratio of 2.4. The first stage of each two-flop synchronizer may keep its old value for one edge after its input moves.

- The master, on ``reg_clk``, raises ``reg_req`` with a write flag, address and data held stable, waits for ``reg_ack``, drops ``reg_req`` and waits for ``reg_ack`` low. It may raise the next request at the edge that sees ``reg_ack`` low.
- The ``reg_clk`` side takes a request only when the synchronized acknowledge reads low. It copies the words into registers without reset, raises its request level, waits for the synchronized acknowledge, captures the core's held read data and drives ``reg_ack`` from its state. When the master drops ``reg_req`` it drops both.
- The ``clk`` side sees the synchronized request, makes the access, holds its read data and raises its acknowledge, which it drops once the request is seen low.
- Both resets assert asynchronously at any time and are released through two-flop synchronizers. ``rst_n`` clears the ``clk`` side and, through the second synchronizer, holds the ``reg_clk`` state machine in reset. ``reg_rst_n`` clears the ``reg_clk`` side, its acknowledge synchronizer and the master. Both are asserted at power-up, when the words without reset are unknown, and either may assert again at any edge.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - No acknowledge without a request
     - The master must never see ``reg_ack`` while it is idle.
   * - Right transfer and read data
     - Each transfer carries a number, modulo 3, through the held words, the core's read data and the port's captured read data. The acknowledge the master sees must carry its own number.
   * - No write done twice or in part
     - The core's accesses for the master's transfer are counted since the last core reset. There must be exactly one when the master sees ``reg_ack``, and never two. The held words may change only when no request is in flight (port request, either synchronizer stage or the core's acknowledge).
   * - No acknowledge under reset
     - ``reg_ack`` is low while either reset pin or any of the three reset synchronizers is asserted.
   * - No deadlock after resets
     - With no reset asserted, the master never waits more than 13 ``reg_clk`` edges for ``reg_ack`` to rise or fall. Rumur's deadlock check is on as well.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

We searched the reset lengths the handshake needs by running the model with each length set in edges of each clock. A reset may end once it has lasted the given number of edges of either clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needed by the model
     - Reason
   * - ``rst_n``
     - none
     - It clears both sides at once, and the ``reg_clk`` state machine stays in reset for two ``reg_clk`` edges after the release, which flushes any acknowledge still in its synchronizer.
   * - ``reg_rst_n``
     - 2 edges of ``clk``, or 2 of ``reg_clk``
     - The core must see the dropped request and lower its acknowledge before the port, whose acknowledge synchronizer restarts at zero, takes a new request.

We propose that the specification ask each reset for at least two cycles of each clock (40 ns), which covers both with margin.

What the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The register-port master is reset with ``reg_rst_n``. A transfer in flight at ``reg_rst_n`` is abandoned. The core completes it at most once, with its original words, and no acknowledge returns for it.
- A transfer in flight when ``rst_n`` asserts is taken again once the core leaves reset, because the master still holds ``reg_req``, and is acknowledged once with read data from after the reset. An access made before the reset is cleared by it.
- ``reg_ack`` falls as soon as the master drops ``reg_req``, and the ``reg_clk`` side takes the next request only after the synchronized acknowledge reads low. This holds in normal operation too, not only after a reset.
- The acknowledge synchronizer is reset by ``reg_rst_n`` only, the request synchronizer by ``rst_n`` only.
- With no reset, ``reg_ack`` rises within 13 ``reg_clk`` cycles of ``reg_req`` and falls within 13 of its drop, at the slowest modelled ratio of one ``clk`` edge per ``reg_clk`` edge. The worst case is a request raised while the previous acknowledge is still falling.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Address decode and the register file, reduced to one register with two values. The transfer number stands in for the read data's identity.
- A master outside the ``reg_rst_n`` domain. Such a master would keep ``reg_req`` high through a port reset, and the port could not tell it from a new request, so its write could be done twice.
- Clock ratios outside one to three, and metastability lasting more than one edge.
- Transfer numbers are modulo 3, so an acknowledge three transfers old would not be told apart.

Results
-------

.. list-table:: ``make model``, two threads, 2 min 16 s in all
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``bank_frame``
     - 5,305,310
     - 19,041,732
     - 91 s
     - no error
   * - ``bank_lanes``
     - 132,296
     - 448,747
     - 1 s
     - no error
   * - ``register_port``
     - 5,171,444
     - 36,681,325
     - 27 s
     - no error
   * - ``forward_on_address``
     - 47,682
     - 118,863
     - 0 s
     - caught: memory differs from the reference
   * - ``ack_ungated``
     - 2,644
     - 9,661
     - 0 s
     - caught: acknowledge under reset
   * - ``words_reset``
     - 1,776
     - 5,982
     - 0 s
     - caught: held words change in flight
   * - ``no_ack_low_wait``
     - 95,679
     - 464,624
     - 0 s
     - caught: held words change in flight
   * - ``short_port_reset``
     - 20,650
     - 88,657
     - 0 s
     - caught: held words change in flight

State counts of the caught variants vary from run to run, because two threads search in parallel.

Counterexamples as testbench cases
----------------------------------

Each counterexample found while the models were written is listed below with the stimulus and the expected outcome for the testbench. The traces quoted are the shortest ones, from single-thread runs. Frame and slot positions depend on the free-running frame counter, so every bank case is run twice, the second time with one extra bin in front, to put the critical bin in each slot once.

Forward from an idle slot A
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``forward_on_address`` forwards wherever the addresses match, the rule found faulty in design review R4. After reset the request and forward registers hold zero. Two frames in a row have slot A idle and a single hit on word 0 of bank 0 in slot B. A's idle address register still reads 0, so B takes the stale forward register both times, and the word holds 1 against a reference of 2. In the lanes run the same path writes back the stale word over a hit in the other lane, which returns to zero.

- Slow input after reset. Offer one bin every four cycles, so that each frame takes one bin, with every bin of the spectrum at a level that maps to row 0. Read out after the spectrum. Every column of row 0 must hold 1 and every other pixel 0.
- Rows 5, 7, 8, 8, 7 (design review R4). At full input rate with 12 banks, put column 3 at row 5 and columns 4 to 7 at rows 7, 8, 8 and 7. Column 4 must hold 1 in rows 5 to 7, column 5 in rows 7 and 8, column 6 in row 8 and column 7 in rows 7 and 8. The faulty forward loses column 5, row 7 (bank 7, word 1, lane 1), because in the frame of columns 6 and 7 bank 7's slot A is idle but still holds word 1.

Input held at a spectrum boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the wait limits were set, the model showed the next spectrum's first slot waiting four frames at a boundary. A readout was due there, and a decay request came in while it ran, so the sweep followed before the slot was taken.

- Request a readout and a decay during spectrum n, with spectrum n+1 following at full rate. After the last bin of spectrum n, the whole readout (6,656 words) and then the sweep (512 slots, 1,024 cycles) must run before the first bin of spectrum n+1 is drawn, and no bin may be lost while ``fft_ready`` holds the input. The readout must show the counts before the decay. Raise a second readout request during the sweep, and it must come out only after spectrum n+1 ends. Every word must equal the reference model.

Requests during BIST
~~~~~~~~~~~~~~~~~~~~

The model showed a due readout waiting 10 frames and a due sweep 12, each behind a running BIST, and a drained BIST request waiting behind a readout and sweep already due at a boundary.

- With the input idle after a complete spectrum, start BIST, then request a readout and a decay while it runs. No readout word and no decay slot may appear before BIST ends. Then the readout must show an all-zero bitmap, and the sweep must follow it.
- Request a readout and a decay during a spectrum, and request BIST in the cycle after its ``fft_last`` is accepted. ``fft_ready`` must stay low from the BIST request on. Once the last bin is drawn BIST runs first, and the readout and the sweep follow it, so the readout shows an all-zero bitmap.

Acknowledge during a core reset (design review R6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``ack_ungated`` leaves the ``reg_clk`` side unaware of ``rst_n``. In the trace, a read completes normally and ``reg_ack`` rises, and ``rst_n`` asserts before the next ``reg_clk`` edge. ``reg_ack`` then stays high with the core in reset.

- Read a register that holds a value other than its reset value. Pulse ``rst_n`` at the minimum length 10 ns after the core's acknowledge rises. In another run, pulse it in the ``reg_clk`` cycle in which ``reg_ack`` rises, before the master samples it. In both runs ``reg_ack`` must be low from the assertion of ``rst_n`` until at least two ``reg_clk`` edges after its release. The master keeps ``reg_req`` high, and it must then see exactly one ``reg_ack``, whose ``reg_rdata`` is the register's reset value. The same case as a write must leave the written value in the register.

Held words cleared by a port reset (design review R6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``words_reset`` clears the held words with ``reg_rst_n``. In the trace, ``reg_rst_n`` asserts just after the ``reg_clk`` edge at which the port raised its request, before the core's synchronizer has sampled it, and the words change while the core may still sample them.

- Write a non-zero value to a register other than 0 and assert ``reg_rst_n`` at the minimum length in each ``reg_clk`` cycle of the transfer, from the cycle after ``reg_req`` rises to the cycle of ``reg_ack``. The master is reset with it and drops ``reg_req``. ``reg_ack`` must stay low for the abandoned transfer. The target register must end with either its old value or the written one, and register 0 must keep its value. Then start a write of another value in the first ``reg_clk`` cycle after the port's reset synchronizer releases. It must be acknowledged once and must leave its own value.

Acknowledge of the previous transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant ``no_ack_low_wait`` takes a request without waiting for the synchronized acknowledge to read low. The fastest master raises its next ``reg_req`` two ``reg_clk`` edges after dropping the previous one. The shortest trace has the port copy the new words while the core still acknowledges the old request. With that check set aside, the next trace has the port accept the new request and raise ``reg_ack`` one edge later, from the old acknowledge still in the synchronizer and with the old read data.

- Read register X (value 1), then register Y (value 2), with the second ``reg_req`` raised in the first ``reg_clk`` cycle after ``reg_ack`` falls. The second ``reg_ack`` must rise only after the core's acknowledge of the first read has been seen low, and must carry 2. Repeat with a write to Y as the second transfer, and Y must be written exactly once.

Port reset shorter than two cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``reg_rst_n`` allowed to end after one edge of each clock (variant ``short_port_reset``), it asserts one ``clk`` edge after the port raised its request. The request is already in the core's synchronizer. The port leaves reset and takes a new request while the core is still acknowledging the abandoned one, so the words change in flight, and the old acknowledge could then complete the new transfer.

- Run the port-reset case above with ``reg_rst_n`` at exactly the minimum length, placed at each ``clk`` edge from the port's request to the core's access, followed by a new transfer in the first cycle after release. The new transfer must get its own read data and be done once. A run at one ``clk`` cycle is outside the specification and is not required to pass.
