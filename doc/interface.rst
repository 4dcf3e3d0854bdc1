Interface specification
=======================

The density engine takes 256-bin complex spectra from the FFT block, draws each spectrum as a vertical trace into a persistence bitmap of 16-bit hit counts, and raises a trigger when a bin breaks a per-bin mask. The bitmap is read out on a 64-bit stream, and a request/acknowledge register port loads the mask and the settings. This document gives everything that is visible at the ports and in the registers. NUM_BANKS is 13, and each bank holds BANK_ROWS rows, so the bitmap has ROWS = BANK_ROWS x NUM_BANKS rows of 256 columns.

The engine comes in two designs built from the same RTL. The base, ``density_engine``, has 512-word banks of 8 rows, so 104 rows, and runs ``clk`` at 135 MHz. The derivative ``density_engine_1k`` has 1,024-word banks of 16 rows, so 208 rows, for a display with twice the vertical resolution, and runs ``clk`` at 120 MHz. Ports, registers, function and every figure counted in cycles per bin are the same in both. The section Bank depth lists, once, every figure that differs.

This is revision 2 of the specification. The section Revisions lists what changed from revision 1; every text below that differs between the two names both. Release 2.0 builds revision 2 with a faster core clock (see Clocks). Its function and ID are those of release 1.1, and every figure counted in clock cycles holds at both clock rates. Release 3.0 adds the derivative with the same function.

Bank depth
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``density_engine``
     - ``density_engine_1k``
   * - Bank SRAM
     - 512 x 64 bits
     - 1,024 x 64 bits
   * - BANK_ROWS, rows a bank
     - 8
     - 16
   * - ROWS, rows of the bitmap
     - 104 (0 to 103)
     - 208 (0 to 207)
   * - Row clamp, ROWS - 1
     - 103
     - 207
   * - Row width
     - 7 bits
     - 8 bits
   * - Bank word address, row in bank x 64 + column div 4
     - 9 bits
     - 10 bits
   * - Readout, ROWS x 64 words
     - 6,656 words
     - 13,312 words
   * - Decay sweep, a read and a write of every bank word
     - 1,024 cycles
     - 2,048 cycles
   * - BIST, March C- words of each bank (the mask: 256)
     - 512
     - 1,024
   * - BIST March, 768 x BANK_ROWS cycles
     - 6,144 cycles
     - 12,288 cycles
   * - Passes of a segment spanning every row
     - up to 8
     - up to 16
   * - ``clk``
     - 7.407 ns (135 MHz)
     - 8.333 ns (120 MHz)
   * - Trigger latency, 11 cycles
     - 81.5 ns
     - 91.7 ns
   * - Spectrum, 512 cycles
     - 3.79 us
     - 4.27 us
   * - Decay sweep
     - 7.58 us
     - 17.07 us
   * - Readout
     - 49.3 us
     - 110.9 us
   * - BIST March
     - 45.5 us
     - 102.4 us
   * - REF_LEVEL after reset
     - 0x6C00 (108 dB)
     - 0x6C00 (108 dB)
   * - ROW_SCALE after reset
     - 0x0100 (1.0 row per dB)
     - 0x0200 (2.0 rows per dB)
   * - Lowest level of the last row after reset
     - 5 dB and below in row 103
     - 4.5 dB and below in row 207
   * - ID
     - 0x44450D02
     - 0x44454D02

Both reset scales span the same 103 to 104 dB below REF_LEVEL, so the derivative draws the same signal at twice the rows per dB. A segment then spans twice the rows, and on noise about three times as many bins need a second pass (see Throughput).

Ports
-----

All ports are synchronous to the clock named in the table, except the resets, which are asynchronous, and the test ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 135 MHz in the base (120 MHz in releases 1.0 and 1.1), 120 MHz in the derivative
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register-port reset, active low
   * - ``fft_valid``
     - in
     - 1
     - clk
     - A bin is offered
   * - ``fft_last``
     - in
     - 1
     - clk
     - The offered bin is the last of its spectrum
   * - ``fft_i``, ``fft_q``
     - in
     - 18 each
     - clk
     - Bin real and imaginary parts, two's complement
   * - ``fft_ready``
     - out
     - 1
     - clk
     - The engine accepts the offered bin
   * - ``bmp_valid``
     - out
     - 1
     - clk
     - A bitmap word is offered
   * - ``bmp_last``
     - out
     - 1
     - clk
     - The offered word is the last of the readout
   * - ``bmp_data``
     - out
     - 64
     - clk
     - Four 16-bit counts
   * - ``bmp_ready``
     - in
     - 1
     - clk
     - The receiver accepts the offered word
   * - ``trig_hit``
     - out
     - 1
     - clk
     - One-cycle trigger pulse
   * - ``trig_bin``
     - out
     - 8
     - clk
     - Bin index of the trigger, valid with ``trig_hit``
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Request level
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, low in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Base, release 2.0 on
     - Base, releases 1.0 and 1.1
     - Derivative
   * - ``clk``
     - 7.407 ns (135 MHz)
     - 8.333 ns (120 MHz)
     - 8.333 ns (120 MHz)
   * - ``reg_clk``
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)
   * - Both, in scan shift
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

``reg_clk`` is asynchronous to ``clk``. The delays that the chip may spend outside the block are the same in ns at both rates: 3.3 ns at the FFT input, 3.8 ns at the bitmap readout, 4.2 ns at the trigger and 8 ns at the register port, each counted from the mean arrival of the port's clock at the block's port registers. The test ports take a quarter of the period of each clock that they reach, which is 1.852 ns on ``clk`` in the base from release 2.0 (2.083 ns before, and in the derivative), 5 ns on ``reg_clk`` and 10 ns in scan shift.

Streams
-------

The FFT input and the bitmap readout are valid/ready streams. A transfer happens at a rising edge of ``clk`` where valid and ready are both high. The sender holds its data and ``last`` stable while valid is high and ready is low. ``fft_ready`` may be high in consecutive cycles, so bins can be accepted back to back. The engine never waits for ``fft_valid`` before raising ``fft_ready``, and ``bmp_valid`` never waits for ``bmp_ready``.

Spectrum framing
----------------

The engine numbers the bins of each spectrum from 0. The bin index restarts at 0 after every accepted bin with ``fft_last`` high, and after bin 255.

- A spectrum normally ends with ``fft_last`` on bin 255.
- ``fft_last`` on a bin below 255 ends the spectrum early. The bins received are drawn and compared as usual, and FRAMING_ERRORS is incremented.
- Bin 255 accepted without ``fft_last`` ends the spectrum as well, and FRAMING_ERRORS is incremented. The next bin is bin 0 of a new spectrum.
- After ``rst_n`` the engine is unsynchronized. It accepts bins and discards them, including the bin that carries ``fft_last``, and becomes synchronized with the next bin, which is bin 0. Discarded bins are neither drawn nor compared, and they count in no register. STATUS.synced shows the state. It is set at the ``clk`` edge that accepts the first bin with ``fft_last`` after the reset.

Every spectrum that is framed in this way, early or not, increments SPECTRUM_COUNT once its last bin has been drawn.

Bin processing
--------------

Each accepted bin is turned into a level in dB and a bitmap row. All arithmetic is unsigned unless stated, and the figures below define the result bit for bit.

Power and log
~~~~~~~~~~~~~

1. P = I x I + Q x Q, from the signed 18-bit inputs, at most 2^35.
2. If P = 0, the log value L is 0. Otherwise e is the position of the leading one of P (0 to 35), and F is the 10 bits below the leading one, left aligned: F = ((P << (35 - e)) >> 25) & 0x3FF. Bits below the top ten are dropped.
3. The table T has 33 entries, T[j] = round(1024 x log2(1 + j / 32)) for j = 0 to 32, rounded half up. The top five bits of F select j = F[9:5], and the low five bits t = F[4:0] interpolate: frac = T[j] + (((T[j+1] - T[j]) x t) >> 5).
4. L = 1024 x e + frac, a log2 value in units of 1/1024.
5. The level is dB = (L x 49321) >> 16, in units of 1/256 dB relative to P = 1 (16 bits, at most 27,742). The constant 49321 is round(2^16 x 10 log10(2) x 256 / 1024).

The table is listed in rtl/log2_table.v, which scripts/gen_log2_table.py regenerates.

Row
~~~

The row is measured down from the reference level. Row 0 is at or above REF_LEVEL, and the rows increase towards lower levels.

1. d = REF_LEVEL - dB, as a signed 17-bit value.
2. If d <= 0, the row is 0.
3. Otherwise q = (d x ROW_SCALE) >> 16, and the row is q, or ROWS - 1 if q is larger.

ROW_SCALE is the number of rows per dB in units of 1/256 (8.8 fixed point). With the base's reset values (REF_LEVEL = 108 dB, ROW_SCALE = 1.0), one row is one dB and row 103 holds every level of 5 dB and below. The derivative resets ROW_SCALE to 2.0, so a row is half a dB and row 207 holds every level of 4.5 dB and below.

Trace segments
~~~~~~~~~~~~~~

Each bin k of a spectrum draws into column k. Bin 0 draws its own row only. Bin k > 0 draws every row from min(r(k-1), r(k)) to max(r(k-1), r(k)), inclusive, where r is the bin's row. Every pixel drawn has its count incremented by one, saturating at 65,535. A pixel is drawn once per bin.

Mask trigger
~~~~~~~~~~~~

Mask word k holds the limits for bin k: upper in bits [31:16] and lower in bits [15:0], both in units of 1/256 dB. A bin violates the mask when dB > upper or dB < lower. The first violating bin of each spectrum that reaches the compare stage while CONTROL.trigger_enable is set raises ``trig_hit`` for one cycle with ``trig_bin`` set to its index, and later violations of the same spectrum raise nothing. A violation while the trigger is disabled does not use up the spectrum's trigger. ``trig_hit`` rises exactly 11 ``clk`` cycles after the accepting edge of the violating bin, whatever stalls the bitmap path has. That is 81.5 ns at 135 MHz and 91.7 ns at 120 MHz (Bank depth). ``trig_bin`` holds its value until the next trigger. Each trigger increments TRIGGER_COUNT and writes LAST_TRIGGER.

The mask has no reset value. It must be written before the trigger is enabled.

Persistence decay
~~~~~~~~~~~~~~~~~

A decay sweep replaces every count c of the bitmap by c - ceil(c / 2^k), where k = DECAY_SHIFT. The result is floor(c x (1 - 2^-k)), so every count reaches zero in time, and k = 0 clears the bitmap. A sweep is requested by COMMAND.decay, and periodically when DECAY_PERIOD is not zero. With DECAY_PERIOD = n, a sweep runs right after every n-th spectrum drawn, counted from reset, from the last write of DECAY_PERIOD, or, in revision 2, from the last COMMAND.clear_counters, and before any row of the next spectrum is drawn. In revision 1 COMMAND.clear_counters leaves this count as it is.

A write of DECAY_PERIOD, or in revision 2 a clear, restarts the count in the ``clk`` cycle in which the engine performs the register access (see Register port). A spectrum drawn earlier counts toward the period that was running, and one drawn later toward the new period. A spectrum whose last bin is drawn in the cycle of the access or in the next one either counts toward the period that was running, and then may complete it, or counts toward no period; which of the two is free. A sweep that is already pending, periodic or requested by COMMAND.decay, stays pending and runs at the next spectrum boundary, and so does one requested in the same write as the clear. A restart does not cancel it. Every spectrum that counts toward the new period after a clear is also counted in SPECTRUM_COUNT after the clear. With DECAY_PERIOD = 1 every spectrum drawn completes a period, apart from a spectrum that counts toward no period as above.

A periodic sweep and a sweep requested by COMMAND.decay are the same pending work (see Scheduling of bank work). A periodic sweep that falls due while a requested sweep is pending joins it, and a COMMAND.decay performed while a periodic sweep is pending adds nothing. In either order one sweep runs at that boundary, with the DECAY_SHIFT of its start. Only a COMMAND.decay performed while a sweep runs gives a second sweep, once the first ends.

Readout
~~~~~~~

COMMAND.readout sends the whole bitmap on the ``bmp_*`` stream: ROWS x 64 words (Bank depth), row 0 first, and in each row word w = 0 to 63 holding columns 4w to 4w + 3. ``bmp_data[16 l + 15 : 16 l]`` is the count of column 4w + l. ``bmp_last`` is high on the last word. A readout does not change the bitmap. While ``bmp_ready`` is high the engine sends one word per cycle. While ``bmp_ready`` is low the readout waits, the banks stay with the readout, and the input stalls once the row buffer is full. The trigger keeps running.

Scheduling of bank work
-----------------------

The bitmap banks serve one kind of work at a time: drawing, a decay sweep, a readout, or the memory BIST.

- A request for a decay sweep, a readout or a BIST run is held pending until it is served. A request for work that is already pending has no further effect. A request for work that is running is held and served again once it ends.
- Pending work starts only at a spectrum boundary of the drawing: after the last row of one spectrum and before the first row of the next, or at once when no spectrum is partly drawn.
- When several are pending at a boundary they run one after the other in the order BIST, readout, decay sweep, each to its end. A pending BIST holds back a pending readout or decay sweep until the BIST has run, so such a readout runs right after the BIST and shows the cleared bitmap.
- Rows of later spectra wait in the row buffer, and the input stalls once it is full. The trigger path never stalls.
- A readout therefore shows every spectrum completed before it started and nothing of later spectra. A decay sweep likewise applies to every spectrum before it and none after.

Throughput
~~~~~~~~~~

The banks take one segment pass of up to NUM_BANKS rows every two cycles. A bin whose segment spans s rows needs ceil(s / NUM_BANKS) passes. With every segment at most NUM_BANKS rows and no other work, the engine accepts one bin every two cycles on average, so a spectrum takes 512 cycles in both designs. A decay sweep takes 2 x 64 x BANK_ROWS cycles and a readout 64 x ROWS cycles (Bank depth), each plus a few cycles to start and drain, and a readout also the cycles in which ``bmp_ready`` is low.

A segment spans more rows at a finer scale. On noise a bin needs a second pass with a probability of about 2 / (1 + 10^(13 / (10 s))) at s rows per dB, 13% at 1.125 rows per dB and 37% at 2.0, the derivative's reset scale. Each second pass costs the input two cycles.

The base's two grades give these rates. The derivative runs at 120 MHz, as releases 1.0 and 1.1 did, with the sweep and readout times of Bank depth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 2.0 on (7.407 ns)
     - Base, releases 1.0 and 1.1 (8.333 ns)
   * - Bins accepted, sustained
     - 67.5 million a second
     - 60.0 million a second
   * - Spectrum, 512 cycles
     - 3.79 us, about 264,000 spectra a second
     - 4.27 us, about 234,000 spectra a second
   * - Decay sweep, 1,024 cycles
     - 7.58 us
     - 8.53 us
   * - Readout, 6,656 cycles
     - 49.3 us
     - 55.5 us

Memory BIST
-----------

COMMAND.bist runs a March C- test over all 14 SRAMs (13 banks of 512 or 1,024 words, and the mask of 256) through their functional ports, with solid all-zero and all-one backgrounds. The ascending elements run over each SRAM's word addresses from 0 upward and the descending ones from the last address down. The run is taken at a spectrum boundary of the input: once a BIST is pending, ``fft_ready`` falls after the next accepted bin that ends a spectrum (Spectrum framing), or at once if the engine is unsynchronized or between spectra, the pipeline drains, and the test runs. ``fft_ready`` is a register, so a bin can still be accepted in the cycle in which the request reaches the input. Such a bin opens a spectrum, which is taken to its end before the input stops. While the test runs, ``trig_hit`` stays low and no register access reaches the mask. At the end BIST_STATUS.done is set with one fail flag per SRAM, and the input resumes. A synchronized engine takes the next bin as bin 0 of a spectrum. An engine that is still unsynchronized after the last bin accepted before the run stays so, and discards bins up to and including the next ``fft_last``.

The March takes 768 x BANK_ROWS ``clk`` cycles (Bank depth). With an idle input, BIST_STATUS.done is set 768 x BANK_ROWS + 9 to 768 x BANK_ROWS + 12 cycles after the edge that performs the COMMAND write, and ``fft_ready`` is low for 768 x BANK_ROWS + 10 to 768 x BANK_ROWS + 13 cycles. With bins arriving, the input also waits for the end of the spectrum under way and for the pipeline to drain.

A passing run leaves every count and every mask word at zero. A run with BIST_INJECT set leaves every count and mask word at zero, as a passing run does, because every March element runs whatever its compares give. The mask must therefore be loaded again before the trigger is used.

BIST_INJECT lets software check the fail path: while its enable bit is set, the compare of the selected SRAM expects the inverse data, so that SRAM fails and the others pass. It changes the compares only, never the data written, and a write during a run applies to the compares after it.

Register port
-------------

The port uses a four-phase level handshake on ``reg_clk``:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The engine performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The access itself takes one ``clk`` cycle, after ``reg_req`` is sampled high and before ``reg_ack`` rises.
3. The master lowers ``reg_req``. It may change the other inputs from then on.
4. The engine lowers ``reg_ack``. The master may start the next access once it sees ``reg_ack`` low.

An access takes 5 to 7 ``reg_clk`` cycles (100 to 140 ns) from ``reg_req`` to ``reg_ack`` at both ``clk`` rates. A mask access can take longer while bins arrive back to back, because each bin's mask read has the mask SRAM first and a register access waits for a free cycle. The row buffer lets the engine accept at most 23 synchronized bins in consecutive cycles, and 17 while a readout holds the banks, so a mask access is acknowledged within 17 ``reg_clk`` cycles of ``reg_req`` in both designs. Bins discarded while the engine is unsynchronized (Spectrum framing) enter no row buffer and read no mask word. They are accepted in every cycle unless a BIST stops the input (Memory BIST), and they never delay a mask access. During a BIST run a mask access waits for the end of the run (Memory BIST).

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore writes. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44450D02
     - [31:16] 0x4445, [15:14] bank depth (0: 8 rows a bank, 1: 16 rows a bank), [13:8] NUM_BANKS, [7:0] revision: 2 (0x44450D01 in revision 1). The derivative reads 0x44454D02
   * - 0x001
     - CONTROL
     - RW
     - 0
     - [0] trigger_enable
   * - 0x002
     - COMMAND
     - WO
     - 0
     - [0] decay, [1] readout, [2] bist, [3] clear_counters. Writing 1 requests, reads 0
   * - 0x003
     - STATUS
     - RO
     - 0
     - [0] decay pending or running, [1] readout pending or running, [2] BIST pending or running, [3] synced
   * - 0x004
     - REF_LEVEL
     - RW
     - 0x6C00
     - [15:0] reference level, 1/256 dB (0x6C00 is 108 dB)
   * - 0x005
     - ROW_SCALE
     - RW
     - 0x0100, 0x0200 in the derivative
     - [15:0] rows per dB, 8.8 fixed point
   * - 0x006
     - DECAY_SHIFT
     - RW
     - 4
     - [3:0] k of the decay
   * - 0x007
     - DECAY_PERIOD
     - RW
     - 0
     - [15:0] spectra between decay sweeps, 0 for none
   * - 0x008
     - SPECTRUM_COUNT
     - RO
     - 0
     - [31:0] spectra drawn, wraps
   * - 0x009
     - TRIGGER_COUNT
     - RO
     - 0
     - [31:0] triggers raised, wraps
   * - 0x00A
     - FRAMING_ERRORS
     - RO
     - 0
     - [15:0] early or missing ``fft_last``, saturates
   * - 0x00B
     - LAST_TRIGGER
     - RO
     - 0
     - [7:0] bin of the last trigger
   * - 0x00C
     - BIST_STATUS
     - RO
     - 0
     - [13:0] fail flag per SRAM (bit b for bank b, bit 13 for the mask), [16] done
   * - 0x00D
     - BIST_INJECT
     - RW
     - 0
     - [3:0] SRAM index (0 to 12 banks, 13 mask, 14 and 15 select none), [8] enable
   * - 0x100 to 0x1FF
     - MASK
     - RW
     - none
     - [31:16] upper, [15:0] lower limit of bin (address - 0x100)

COMMAND.clear_counters clears SPECTRUM_COUNT, TRIGGER_COUNT, FRAMING_ERRORS and LAST_TRIGGER, and wins over an event in the same cycle. In revision 2 it also restarts the count of the periodic decay, as a write of DECAY_PERIOD does (see Persistence decay); in revision 1 it does not. A spectrum that the clear meets may therefore count in SPECTRUM_COUNT after the clear and still toward the period that was running, or toward no period. BIST_STATUS.done and the mask's fail flag clear when a new BIST run starts, and each bank's flag at the run's first write to that bank. STATUS bit 2 falls two ``clk`` cycles after done is set, so software waits for it and not for done, which still shows the previous run while a new one is pending.

Settings in flight
~~~~~~~~~~~~~~~~~~

- REF_LEVEL and ROW_SCALE are taken once per spectrum, when its bin 0 reaches the row stage. A spectrum uses one pair of values for all its bins. A write acknowledged before the accepting edge of a spectrum's bin 0 applies to that spectrum. A write acknowledged later applies from the next spectrum, or from this one if the write reached the core within 8 cycles of bin 0's acceptance. The order there is free.
- DECAY_SHIFT is taken when a sweep starts.
- CONTROL.trigger_enable applies to bins that reach the compare stage after the write. For bins in flight at that moment the order is free.
- A mask read and a mask write can meet on the mask SRAM. A bin always reads its mask word in the cycle after it is accepted, and a register access uses the next cycle that no bin needs. A bin accepted after a mask write is acknowledged uses the new word. A bin accepted while the write is in progress may use the old or the new word.

Resets
------

Both resets are asynchronous at the pins and are taken into each clock domain by a two-register synchronizer that registers both their assertion and their release. Inside the engine every register is reset only by these synchronized resets, so no SRAM enable or address changes between clock edges, and ``fft_ready`` and ``reg_ack`` fall at a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Holds
   * - ``rst_n``
     - 80 ns (4 ``reg_clk`` cycles, which covers 9 ``clk`` cycles at both rates)
     - The core: pipelines, row buffer, scheduler, readout, BIST, registers, counters, trigger; STATUS.synced
     - ``fft_ready``, ``bmp_valid``, ``trig_hit`` low; ``reg_ack`` low and new register requests refused
   * - ``reg_rst_n``
     - 80 ns (4 ``reg_clk`` cycles)
     - The port side of the register port
     - ``reg_ack`` low

Both clocks must run while a reset is low. No port accepts a transfer while the logic behind it is in reset. Because assertion passes the synchronizers too, a reset takes hold at the ports within three edges of the clock that the port uses: ``fft_ready``, ``bmp_valid`` and ``trig_hit`` fall within three ``clk`` edges after ``rst_n`` falls, and ``reg_ack`` within three ``reg_clk`` edges after either reset falls.

- ``rst_n`` alone: the core starts again unsynchronized with default registers. The bitmap and mask SRAMs keep their contents. A register access in progress is either completed or not acknowledged. If ``reg_ack`` was still low, the master sees it stay low until the core is out of reset, and the access is then served. If ``reg_ack`` was high, it falls, and a master that still holds ``reg_req`` sees ``reg_ack`` rise again for the same access once the core is out of reset. The access is not performed again, and a read returns the value read before the reset. A readout in progress stops without ``bmp_last``.
- ``reg_rst_n`` alone: the port side forgets the access in progress. An access that reached the core completes there, a write in full and a read without returning its data, and any other access is not performed. After the reset, a new request is taken only once the acknowledge of the old one has gone low, so an acknowledge is never given for the wrong access. The core keeps running. The port cannot tell a ``reg_req`` held from before the reset from one raised during it, so a ``reg_req`` still high after the reset is taken as a new access and performed, a second time if it had been performed before. A master that is not reset with the port must therefore lower ``reg_req`` while ``reg_rst_n`` is low, unless it means a new access.
- Both together: as ``rst_n`` and ``reg_rst_n`` each alone. A ``reg_req`` still high after both is a new access, as after ``reg_rst_n``.
- ``fft_ready`` rises within 8 ``clk`` cycles after ``rst_n`` rises.
- A register access after either reset is acknowledged within the bounds of Register port, counted from ``reg_req`` or from the third ``reg_clk`` edge after the reset rises, whichever is later.
- A mask access that reached the core before ``reg_rst_n`` still waits there for the mask SRAM, and the core takes no other access before it. Every access raised after such a reset, a STATUS read too, is then acknowledged within those bounds counted from the end of the BIST run (``fft_ready`` rising) or of the bins that the cut access waits for, where that is later.

Resets during a DECAY_PERIOD write or a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset may fall in any ``reg_clk`` cycle of a DECAY_PERIOD write or a clear (COMMAND.clear_counters), from ``reg_req`` to ``reg_ack``, while a decay sweep is pending. The rules above give each reset one outcome, whatever the cycle, apart from whether the access was performed. Where that is free, the table lists both outcomes. An access is performed in its own ``clk`` cycle as usual, so a write or a clear that is performed restarts the period count there (see Persistence decay).

.. list-table::
   :header-rows: 1

   * - Reset
     - Pending sweep
     - DECAY_PERIOD write
     - Clear
   * - ``rst_n`` alone
     - Dropped, since the reset clears the scheduler
     - A write whose ``reg_ack`` the master saw before ``rst_n`` rose was performed before the reset, and DECAY_PERIOD reads 0. Any other is served after the reset, and DECAY_PERIOD reads the written value, with the period counted from that write.
     - The reset clears the counters and restarts the period count, with DECAY_PERIOD at 0. A clear that is served after the reset clears the counters again, with any event counted since the reset.
   * - ``reg_rst_n`` alone
     - Kept, and it runs at the next spectrum boundary
     - Performed or not. It was performed if the master saw ``reg_ack``. Performed, DECAY_PERIOD reads the written value and the count restarts. Not performed, DECAY_PERIOD and the running count are kept.
     - Performed or not, each in full. It was performed if the master saw ``reg_ack``. Performed, the counters are cleared and, in revision 2, the count restarts in the same cycle. Not performed, both are kept.
   * - Both together
     - Dropped
     - DECAY_PERIOD reads 0
     - The counters read 0, and the period count restarts with DECAY_PERIOD at 0

Test
----

``test_mode`` and ``scan_en`` are held low in functional operation. With ``test_mode`` high the reset synchronizers are bypassed, so the reset pins reach the registers directly, and every clock gate is held open by ``scan_en``. The eight scan chains run from ``scan_in[n]`` to ``scan_out[n]``, chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``, shifted at 25 MHz. With ``test_mode`` low, ``scan_out`` carries no defined value.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - Change
   * - 1
     - 1.0
     - First release. ID reads 0x44450D01. COMMAND.clear_counters clears the counters only.
   * - 2
     - 1.1
     - COMMAND.clear_counters also restarts the count of the periodic decay, as a write of DECAY_PERIOD does (Persistence decay, Register map). ID reads 0x44450D02. Ports, timing and every other register are as in revision 1.
   * - 2
     - 2.0
     - The 135 MHz grade: ``clk`` at 7.407 ns (Clocks). A grade change is not a function revision, so the function, ports, registers and ID (0x44450D02) are those of release 1.1. Times in ns that follow from the ``clk`` period are given for both rates (Mask trigger, Throughput).
   * - 2
     - 2.2
     - No change of function, ports, registers or ID (0x44450D02). The outcomes of two kinds of meeting are stated where revision 2 left them to the general rules: a periodic decay sweep and a requested one at the same boundary (Persistence decay), and a DECAY_PERIOD write or a clear cut by either reset or both (Resets during a DECAY_PERIOD write or a clear).
   * - 2
     - 3.0
     - The derivative ``density_engine_1k`` with 16 rows a bank at 120 MHz (Bank depth). Bits [15:14] of ID give the bank depth, and the derivative resets ROW_SCALE to 2.0. The base's function, ports, registers and ID (0x44450D02) are those of release 2.2.
