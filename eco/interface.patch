--- x/doc/interface.rst
+++ x/doc/interface.rst
@@ -5,7 +5,7 @@
 
 The engine comes in two designs built from the same RTL. The base, ``density_engine``, has 512-word banks of 8 rows, so 104 rows, and runs ``clk`` at 135 MHz. The derivative ``density_engine_1k`` has 1,024-word banks of 16 rows, so 208 rows, for a display with twice the vertical resolution, and runs ``clk`` at 120 MHz. Ports, registers, function and every figure counted in cycles per bin are the same in both. The section Bank depth lists, once, every figure that differs.
 
-This is revision 2 of the specification. The section Revisions lists what changed from revision 1; every text below that differs between the two names both. Release 2.0 builds revision 2 with a faster core clock (see Clocks). Its function and ID are those of release 1.1, and every figure counted in clock cycles holds at both clock rates. Release 3.0 adds the derivative with the same function.
+This is revision 3 of the specification. The section Revisions lists what changed from revision 1 on; every text below that differs between revisions names them. Release 2.0 builds revision 2 with a faster core clock (see Clocks). Its function and ID are those of release 1.1, and every figure counted in clock cycles holds at both clock rates. Release 3.0 adds the derivative with the same function. Revision 3 adds the single-shot trigger (CONTROL.single_shot) to the derivative alone, as its release 3.2 change eco1. The base stays at revision 2, and every text that differs between revisions 2 and 3 names both.
 
 Bank depth
 ----------
@@ -78,7 +78,7 @@
      - 4.5 dB and below in row 207
    * - ID
      - 0x44450D02
-     - 0x44454D02
+     - 0x44454D02, 0x44454D03 in revision 3
 
 Both reset scales span the same 103 to 104 dB below REF_LEVEL, so the derivative draws the same signal at twice the rows per dB. A segment then spans twice the rows, and on noise about three times as many bins need a second pass (see Throughput).
 
@@ -293,7 +293,28 @@
 Mask trigger
 ~~~~~~~~~~~~
 
-Mask word k holds the limits for bin k: upper in bits [31:16] and lower in bits [15:0], both in units of 1/256 dB. A bin violates the mask when dB > upper or dB < lower. The first violating bin of each spectrum that reaches the compare stage while CONTROL.trigger_enable is set raises ``trig_hit`` for one cycle with ``trig_bin`` set to its index, and later violations of the same spectrum raise nothing. A violation while the trigger is disabled does not use up the spectrum's trigger. ``trig_hit`` rises exactly 11 ``clk`` cycles after the accepting edge of the violating bin, whatever stalls the bitmap path has. That is 81.5 ns at 135 MHz and 91.7 ns at 120 MHz (Bank depth). ``trig_bin`` holds its value until the next trigger. Each trigger increments TRIGGER_COUNT and writes LAST_TRIGGER.
+Mask word k holds the limits for bin k: upper in bits [31:16] and lower in bits [15:0], both in units of 1/256 dB. A bin violates the mask when dB > upper or dB < lower. The first violating bin of each spectrum that reaches the compare stage while CONTROL.trigger_enable is set raises ``trig_hit`` for one cycle with ``trig_bin`` set to its index, and later violations of the same spectrum raise nothing. A violation while the trigger is disabled does not use up the spectrum's trigger. ``trig_hit`` rises exactly 11 ``clk`` cycles after the accepting edge of the violating bin, whatever stalls the bitmap path has. That is 81.5 ns at 135 MHz and 91.7 ns at 120 MHz (Bank depth). ``trig_bin`` holds its value until the next trigger. Each trigger increments TRIGGER_COUNT and writes its bin to LAST_TRIGGER at the ``clk`` edge after the one at which ``trig_hit`` rises, the edge that ends the pulse and the 12th after the accepting edge of the violating bin. A read performed at that edge returns the values from before the trigger, and a read performed at any later edge returns the new ones. A clear (COMMAND.clear_counters) performed at that edge wins, and the trigger is not counted.
+
+Single-shot trigger (revision 3)
+^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^
+
+With CONTROL.single_shot set, a trigger also disarms the engine: the compare stage clears CONTROL.trigger_enable at the clock edge at which it raises the trigger, 8 ``clk`` cycles after the accepting edge of the violating bin and 3 cycles before ``trig_hit`` rises. Every bin that reaches the compare stage after that edge sees the trigger disabled, however closely it follows, so bin 0 of the next spectrum, accepted two cycles after bin 255, raises nothing. After a write that sets trigger_enable, at most one trigger is raised until software sets trigger_enable again. The trigger itself, ``trig_bin``, TRIGGER_COUNT, LAST_TRIGGER and the latency of 11 cycles are as with single_shot clear, and a clear only takes place when a trigger is raised. With single_shot clear the trigger stays armed, as in revision 2.
+
+A register access is performed in one ``clk`` cycle (see Register port), and it can meet the clear at the same edge:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Access performed at the edge of the clear
+     - Outcome
+   * - CONTROL write
+     - The write wins. trigger_enable and single_shot take the written bits, so a write that sets trigger_enable re-arms the engine at that edge. The clear is decided by the single_shot value before the write.
+   * - CONTROL read
+     - Returns the values before the edge, trigger_enable 1.
+   * - Any other access
+     - As usual. trigger_enable reads 0 from the next access on.
+
+A CONTROL read performed at any edge after the clear returns trigger_enable 0, while ``trig_hit`` rises only at the third edge after the clear. Counted from the read's own access, CONTROL can therefore show the engine disarmed up to four cycles before ``trig_hit`` is seen high. Software that polls CONTROL sees the engine disarmed first, ``trig_hit`` at the third edge after the clear, and TRIGGER_COUNT and LAST_TRIGGER from the fourth edge on. ``rst_n`` clears single_shot and trigger_enable. ``reg_rst_n`` leaves both as they are, and a CONTROL write that reached the core completes there in full. If ``rst_n`` falls between a raise and its ``trig_hit``, the trigger is given only if ``trig_hit`` rises before the reset takes hold, within three ``clk`` edges (see Resets). A ``trig_hit`` that rises at the edge at which the reset takes hold is cleared by it within that cycle, so the pulse can be shorter than a cycle. TRIGGER_COUNT, LAST_TRIGGER and CONTROL read 0 after the reset either way. The section Resets during a register write gives the outcome of a reset that meets a CONTROL write.
 
 The mask has no reset value. It must be written before the trigger is enabled.
 
@@ -390,12 +411,12 @@
      - ID
      - RO
      - 0x44450D02
-     - [31:16] 0x4445, [15:14] bank depth (0: 8 rows a bank, 1: 16 rows a bank), [13:8] NUM_BANKS, [7:0] revision: 2 (0x44450D01 in revision 1). The derivative reads 0x44454D02
+     - [31:16] 0x4445, [15:14] bank depth (0: 8 rows a bank, 1: 16 rows a bank), [13:8] NUM_BANKS, [7:0] revision: 2 (0x44450D01 in revision 1). The derivative reads 0x44454D02, and 0x44454D03 in revision 3
    * - 0x001
      - CONTROL
      - RW
      - 0
-     - [0] trigger_enable
+     - [0] trigger_enable, [1] single_shot (revision 3; reserved in revision 2). single_shot makes each trigger clear trigger_enable (Single-shot trigger)
    * - 0x002
      - COMMAND
      - WO
@@ -469,7 +490,7 @@
 
 - REF_LEVEL and ROW_SCALE are taken once per spectrum, when its bin 0 reaches the row stage. A spectrum uses one pair of values for all its bins. A write acknowledged before the accepting edge of a spectrum's bin 0 applies to that spectrum. A write acknowledged later applies from the next spectrum, or from this one if the write reached the core within 8 cycles of bin 0's acceptance. The order there is free.
 - DECAY_SHIFT is taken when a sweep starts.
-- CONTROL.trigger_enable applies to bins that reach the compare stage after the write. For bins in flight at that moment the order is free.
+- CONTROL.trigger_enable applies to bins that reach the compare stage after the write. For bins in flight at that moment the order is free. CONTROL.single_shot applies to the first trigger raised after the edge of its write.
 - A mask read and a mask write can meet on the mask SRAM. A bin always reads its mask word in the cycle after it is accepted, and a register access uses the next cycle that no bin needs. A bin accepted after a mask write is acknowledged uses the new word. A bin accepted while the write is in progress may use the old or the new word.
 
 Resets
@@ -486,7 +507,7 @@
      - Holds
    * - ``rst_n``
      - 80 ns (4 ``reg_clk`` cycles, which covers 9 ``clk`` cycles at both rates)
-     - The core: pipelines, row buffer, scheduler, readout, BIST, registers, counters, trigger; STATUS.synced
+     - The core: pipelines, row buffer, scheduler, readout, BIST, registers (CONTROL.single_shot among them), counters, trigger; STATUS.synced
      - ``fft_ready``, ``bmp_valid``, ``trig_hit`` low; ``reg_ack`` low and new register requests refused
    * - ``reg_rst_n``
      - 80 ns (4 ``reg_clk`` cycles)
@@ -502,10 +523,10 @@
 - A register access after either reset is acknowledged within the bounds of Register port, counted from ``reg_req`` or from the third ``reg_clk`` edge after the reset rises, whichever is later.
 - A mask access that reached the core before ``reg_rst_n`` still waits there for the mask SRAM, and the core takes no other access before it. Every access raised after such a reset, a STATUS read too, is then acknowledged within those bounds counted from the end of the BIST run (``fft_ready`` rising) or of the bins that the cut access waits for, where that is later.
 
-Resets during a DECAY_PERIOD write or a clear
-~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+Resets during a register write
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
-A reset may fall in any ``reg_clk`` cycle of a DECAY_PERIOD write or a clear (COMMAND.clear_counters), from ``reg_req`` to ``reg_ack``, while a decay sweep is pending. The rules above give each reset one outcome, whatever the cycle, apart from whether the access was performed. Where that is free, the table lists both outcomes. An access is performed in its own ``clk`` cycle as usual, so a write or a clear that is performed restarts the period count there (see Persistence decay).
+A reset may fall in any ``reg_clk`` cycle of a DECAY_PERIOD write, a CONTROL write or a clear (COMMAND.clear_counters), from ``reg_req`` to ``reg_ack``, while a decay sweep is pending. The rules above give each reset one outcome, whatever the cycle, apart from whether the access was performed. Where that is free, the table lists both outcomes. An access is performed in its own ``clk`` cycle as usual, so a write or a clear that is performed restarts the period count there (see Persistence decay).
 
 .. list-table::
    :header-rows: 1
@@ -513,18 +534,22 @@
    * - Reset
      - Pending sweep
      - DECAY_PERIOD write
+     - CONTROL write
      - Clear
    * - ``rst_n`` alone
      - Dropped, since the reset clears the scheduler
      - A write whose ``reg_ack`` the master saw before ``rst_n`` rose was performed before the reset, and DECAY_PERIOD reads 0. Any other is served after the reset, and DECAY_PERIOD reads the written value, with the period counted from that write.
+     - A write whose ``reg_ack`` the master saw before ``rst_n`` rose was performed before the reset, and CONTROL reads 0 (disarmed, single_shot clear). Any other is served after the reset, and CONTROL reads the written value.
      - The reset clears the counters and restarts the period count, with DECAY_PERIOD at 0. A clear that is served after the reset clears the counters again, with any event counted since the reset.
    * - ``reg_rst_n`` alone
      - Kept, and it runs at the next spectrum boundary
      - Performed or not. It was performed if the master saw ``reg_ack``. Performed, DECAY_PERIOD reads the written value and the count restarts. Not performed, DECAY_PERIOD and the running count are kept.
+     - Performed or not. It was performed if the master saw ``reg_ack``. Performed, CONTROL takes the written bits at the edge of the access, and a trigger raised after that edge follows them. Not performed, CONTROL keeps its bits, and a trigger raised with single_shot set still clears trigger_enable.
      - Performed or not, each in full. It was performed if the master saw ``reg_ack``. Performed, the counters are cleared and, in revision 2, the count restarts in the same cycle. Not performed, both are kept.
    * - Both together
      - Dropped
      - DECAY_PERIOD reads 0
+     - CONTROL reads 0
      - The counters read 0, and the period count restarts with DECAY_PERIOD at 0
 
 Test
@@ -552,7 +577,10 @@
      - The 135 MHz grade: ``clk`` at 7.407 ns (Clocks). A grade change is not a function revision, so the function, ports, registers and ID (0x44450D02) are those of release 1.1. Times in ns that follow from the ``clk`` period are given for both rates (Mask trigger, Throughput).
    * - 2
      - 2.2
-     - No change of function, ports, registers or ID (0x44450D02). The outcomes of two kinds of meeting are stated where revision 2 left them to the general rules: a periodic decay sweep and a requested one at the same boundary (Persistence decay), and a DECAY_PERIOD write or a clear cut by either reset or both (Resets during a DECAY_PERIOD write or a clear).
+     - No change of function, ports, registers or ID (0x44450D02). The outcomes of two kinds of meeting are stated where revision 2 left them to the general rules: a periodic decay sweep and a requested one at the same boundary (Persistence decay), and a DECAY_PERIOD write or a clear cut by either reset or both (Resets during a register write).
    * - 2
      - 3.0
      - The derivative ``density_engine_1k`` with 16 rows a bank at 120 MHz (Bank depth). Bits [15:14] of ID give the bank depth, and the derivative resets ROW_SCALE to 2.0. The base's function, ports, registers and ID (0x44450D02) are those of release 2.2.
+   * - 3
+     - 3.2, derivative (eco1)
+     - CONTROL.single_shot (bit 1): a trigger clears trigger_enable at the edge at which the compare stage raises it (Single-shot trigger). ID reads 0x44454D03. Ports, timing, latency and every other register are as in revision 2. The specification also states the edge at which TRIGGER_COUNT and LAST_TRIGGER take a trigger (Mask trigger) and the outcome of a reset that meets a CONTROL write (Resets during a register write). The base stays at revision 2.
