Revision 2 of the specification: the testbench change of release 1.1, applied by make to a copy in the build folder.
--- x/tb/density_engine_tb.sv
+++ x/tb/density_engine_tb.sv
@@ -218,6 +218,13 @@
   longint access_request_cycle = 0;
   int access_latency_max = 0;
   int release_hold_max = 0;                  // reg_clk cycles that the master may keep reg_req after reg_ack
+  int ack_boundary = 0;                      // spectra accepted when the last access was acknowledged
+  int last_restart_id = 0;                   // last restart of the period count, with its window
+  int last_restart_first = 0;
+  int last_restart_last = 0;
+  int clear_first = 0;                       // window of the last clear, and spectra accepted when the model applied it
+  int clear_last = 0;
+  int clear_end = 0;
 
   // TESTBENCH
   // Its methods use the signals and state above
@@ -460,15 +467,13 @@
       end
       if (framing.ends) begin
         spectrum_open = 0;
-        history.complete_spectrum(spectrum_rows);
+        history.complete_spectrum(spectrum_rows, registers.decay_shift);
         boundary_after_bin[framed_bins % DRAWING_LAG_BINS] = history.accepted();
         if (!history.commit(earliest_boundary()))
           fail($sformatf("spectrum %0d: %s", spectrum_id, history.last_error));
         spectra_completed++;
-        if (registers.spectrum_done(framing.framing_error)) begin
-          int id = history.request(WORK_DECAY, registers.decay_shift);
-          history.set_window(id, history.accepted(), history.accepted());
-        end
+        // The history counts the periodic decay itself, since a restart of the count has a window
+        void'(registers.spectrum_done(framing.framing_error));
         if (bist_stop_pending) begin
           bist_stop_pending = 0;
           bist_input_stops();
@@ -710,6 +715,7 @@
           break;
         if (ack_seen) begin
           acknowledged = 1;
+          ack_boundary = history.accepted();
           break;
         end
         if (waited > limit) begin
@@ -760,16 +766,48 @@
       mask_before_known.delete(index);
     endfunction
 
+    // Spectra that drawing has certainly passed. A running readout holds drawing at or
+    // after its own first boundary.
+    function automatic int drawn_boundary();
+      int first;
+      int running;
+      if (engine_quiet() && !history.bank_work_open())
+        return history.accepted();
+      first = earliest_boundary();
+      running = history.first_readout();
+      if ((stream_active || bmp_valid_seen) && running != 0 && history.first_boundary_of(running) > first)
+        first = history.first_boundary_of(running);
+      return first;
+    endfunction
+
+    // A DECAY_PERIOD write or a clear restarts the period count between the spectra drawn
+    // before its request and those accepted after its acknowledge
+    function automatic int restart_begins(bit new_period, bit [15:0] period);
+      last_restart_first = drawn_boundary();
+      last_restart_id = history.restart(new_period, period, last_restart_first);
+      return last_restart_id;
+    endfunction
+
+    function automatic void restart_acknowledged(int id);
+      last_restart_last = ack_boundary;
+      history.set_last(id, ack_boundary);
+    endfunction
+
     task automatic write_register(bit [11:0] address, bit [31:0] data, int limit = 64);
       bit [31:0] ignored;
       bit acknowledged;
+      int restart_id = 0;
       if (address == ADDR_COMMAND)
         fail("testbench: COMMAND goes through the command task");
       if (is_mask_address(address))
         mask_write_begins(address - ADDR_MASK, data);
+      if (address == ADDR_DECAY_PERIOD)
+        restart_id = restart_begins(1, data[15:0]);
       reg_access(1, address, data, ignored, acknowledged, limit);
       if (!acknowledged)
         fail($sformatf("write to %03h given up", address));
+      if (restart_id != 0)
+        restart_acknowledged(restart_id);
       if (is_mask_address(address)) begin
         mask_write_ends(address - ADDR_MASK);
       end else begin
@@ -822,12 +860,15 @@
     task automatic command(bit [31:0] bits, bit [31:0] merged = 0, int limit = 64,
                            output int readout_id, output int decay_id);
       int bist_id = 0;
+      int restart_id = 0;
       int first_boundary;
       bit [31:0] ignored;
       bit acknowledged;
       readout_id = 0;
       decay_id = 0;
       first_boundary = earliest_boundary();
+      if (bits[3])
+        restart_id = restart_begins(0, 0);
       if (bits[2] && !merged[2]) begin
         bist_id = history.request(WORK_BIST, 0, 0, bist_passing);
         last_bist_id = bist_id;
@@ -843,6 +884,8 @@
       reg_access(1, ADDR_COMMAND, bits, ignored, acknowledged, limit);
       if (!acknowledged)
         fail("COMMAND write given up");
+      if (restart_id != 0)
+        restart_acknowledged(restart_id);
       if (bist_id != 0)
         history.acknowledge(bist_id, spectrum_open);
       if (readout_id != 0) begin
@@ -856,8 +899,12 @@
       if (verbose)
         $display("cycle %0d: COMMAND %h, work from boundary %0d to %0d", cycle, bits, first_boundary,
                  history.accepted() + (spectrum_open ? 1 : 0));
-      if (bits[3])
+      if (bits[3]) begin
         void'(registers.write(ADDR_COMMAND, COMMAND_CLEAR));
+        clear_first = last_restart_first;
+        clear_last = last_restart_last;
+        clear_end = history.accepted();
+      end
     endtask
 
     task automatic request(bit [31:0] bits);
@@ -2566,6 +2613,283 @@
       readout_and_compare();
     endtask
 
+    // CLEAR AND THE PERIODIC DECAY
+    // Spectra of random rows keep every sweep visible in the readout, since a sweep
+    // lowers the pixels of the spectra before it and of no spectrum after it
+
+    task automatic send_spectra(int count);
+      int rows [$];
+      repeat (count) begin
+        random_walk(rows, COLUMNS, 6);
+        send_rows(rows);
+      end
+    endtask
+
+    task automatic draw_spectra(int count);
+      send_spectra(count);
+      wait_idle();
+    endtask
+
+    // The model counts spectra at acceptance and applies the clear after its transfer.
+    // Spectra accepted after the acknowledge count after the clear, and those in its
+    // window may, in SPECTRUM_COUNT and FRAMING_ERRORS alike.
+    task automatic expect_count_after_clear(bit all_after = 0);
+      int low = clear_end - clear_last;
+      int high = clear_end - clear_first;
+      bit [31:0] count;
+      bit [31:0] errors;
+      read_register(ADDR_SPECTRUM_COUNT, count);
+      if (all_after)
+        low = high;
+      if (count < registers.spectrum_count + low || count > registers.spectrum_count + high)
+        fail($sformatf("SPECTRUM_COUNT reads %0d after a clear that met spectra, model %0d to %0d",
+                       count, registers.spectrum_count + low, registers.spectrum_count + high));
+      registers.spectrum_count = count;
+      read_register(ADDR_FRAMING_ERRORS, errors);
+      if (errors < registers.framing_errors || errors > registers.framing_errors + high)
+        fail($sformatf("FRAMING_ERRORS reads %0d after a clear that met spectra, model %0d to %0d",
+                       errors, registers.framing_errors, registers.framing_errors + high));
+      registers.framing_errors = errors[15:0];
+    endtask
+
+    // rst_n falls in a cycle of the clear's transfer, or before its request with a negative offset
+    task automatic clear_in_core_reset(int offset);
+      phase($sformatf("clear with rst_n at reg_clk cycle %0d of its transfer", offset));
+      write_register(ADDR_DECAY_PERIOD, 2);
+      draw_spectra(1);
+      fork
+        begin
+          if (offset < 0)
+            wait (rst_n === 1'b0);
+          request(COMMAND_CLEAR);
+        end
+        begin
+          if (offset >= 0) begin
+            wait (reg_req === 1'b1);
+            wait_reg_clock(offset);
+          end
+          #(7.0);
+          pulse_reset(RESET_CORE);
+          send_sync_bin();
+        end
+      join
+      wait_input_drained();
+      expect_counters();
+      expect_model_register(ADDR_DECAY_PERIOD);
+    endtask
+
+    task automatic run_clear_period();
+      int rows [$];
+      int readout_id;
+      int decay_id;
+      longint base;
+      watchdog_cycles = 250000;
+      start_engine();
+      expect_register(ADDR_ID, 32'h4445_0D02);
+      clear_bitmap();
+      build_level_table();
+      write_register(ADDR_DECAY_SHIFT, 1);
+
+      phase("clear before the period");
+      write_register(ADDR_DECAY_PERIOD, 3);
+      request(COMMAND_CLEAR);
+      draw_spectra(4);
+      readout_and_compare();
+      expect_counters();
+
+      for (int drawn = 1; drawn < 3; drawn++) begin
+        phase($sformatf("clear after %0d of 3 spectra", drawn));
+        write_register(ADDR_DECAY_PERIOD, 3);
+        draw_spectra(drawn);
+        request(COMMAND_CLEAR);
+        draw_spectra(3);
+        readout_and_compare();
+        expect_counters();
+      end
+
+      // The spectrum that would complete the period is open, so the requested sweep waits for its end
+      phase("clear with a requested sweep pending");
+      write_register(ADDR_DECAY_PERIOD, 2);
+      draw_spectra(1);
+      send_partial(rows, 100);
+      command(COMMAND_DECAY, 0, 64, readout_id, decay_id);
+      history.set_first(decay_id, history.accepted() + 1);
+      expect_register(ADDR_STATUS, COMMAND_DECAY | STATUS_SYNCED);
+      request(COMMAND_CLEAR);
+      expect_register(ADDR_STATUS, COMMAND_DECAY | STATUS_SYNCED);
+      send_rest(rows, 100);
+      draw_spectra(1);
+      readout_and_compare();
+
+      // A readout requested in the spectrum that completes the period runs first, and
+      // holds the periodic sweep pending while bmp_ready is low
+      phase("clear with a periodic sweep pending");
+      write_register(ADDR_DECAY_PERIOD, 2);
+      draw_spectra(1);
+      ready_mode = READY_LOW;
+      base = accepted_bins;
+      send_spectra(2);
+      wait_accepted(base + 100);
+      command(COMMAND_READOUT, 0, 64, readout_id, decay_id);
+      history.set_first(readout_id, history.accepted() + 1);
+      while (!bmp_valid_seen)
+        next_cycle();
+      expect_register(ADDR_STATUS, COMMAND_DECAY | COMMAND_READOUT | STATUS_SYNCED);
+      request(COMMAND_CLEAR);
+      expect_register(ADDR_STATUS, COMMAND_DECAY | COMMAND_READOUT | STATUS_SYNCED);
+      ready_mode = READY_HIGH;
+      wait_idle();
+      draw_spectra(1);
+      readout_and_compare();
+      expect_counters();
+
+      phase("clear and DECAY_PERIOD write back to back");
+      write_register(ADDR_DECAY_PERIOD, 3);
+      draw_spectra(2);
+      request(COMMAND_CLEAR);
+      write_register(ADDR_DECAY_PERIOD, 2);
+      draw_spectra(3);
+      write_register(ADDR_DECAY_PERIOD, 2);
+      draw_spectra(1);
+      request(COMMAND_CLEAR);
+      draw_spectra(2);
+      readout_and_compare();
+
+      // Short spectra go on drawing while the two accesses cross, so each restart has a window
+      for (int order = 0; order < 2; order++) begin
+        phase(order == 0 ? "clear, then DECAY_PERIOD write, in traffic" : "DECAY_PERIOD write, then clear, in traffic");
+        write_register(ADDR_DECAY_PERIOD, 3);
+        base = accepted_bins;
+        for (int s = 0; s < 16; s++) begin
+          random_walk(rows, 20, 6);
+          send_rows(rows);
+        end
+        wait_accepted(base + 50 + 30 * order);
+        if (order == 1)
+          write_register(ADDR_DECAY_PERIOD, 2);
+        request(COMMAND_CLEAR);
+        if (order == 0)
+          write_register(ADDR_DECAY_PERIOD, 2);
+        wait_idle();
+        readout_and_compare();
+        expect_count_after_clear();
+        expect_counters();
+      end
+
+      phase("DECAY_PERIOD = 1 with a clear in traffic");
+      write_register(ADDR_DECAY_PERIOD, 1);
+      base = accepted_bins;
+      send_spectra(4);
+      wait_accepted(base + 2 * COLUMNS + 100);
+      request(COMMAND_CLEAR);
+      wait_idle();
+      readout_and_compare();
+      expect_count_after_clear();
+      expect_counters();
+
+      // rst_n clears DECAY_PERIOD, so no sweep runs until it is written again
+      for (int offset = -1; offset < 6; offset++)
+        clear_in_core_reset(offset);
+      phase("period counted from the write after rst_n");
+      write_register(ADDR_DECAY_SHIFT, 1);
+      draw_spectra(2);
+      write_register(ADDR_DECAY_PERIOD, 2);
+      draw_spectra(3);
+      readout_and_compare();
+      write_register(ADDR_DECAY_PERIOD, 0);
+      expect_counters();
+
+      // The sweep requested with the clear runs before the next spectrum, and the
+      // spectrum drawn before the clear no longer counts toward the period
+      phase("decay and clear in the same COMMAND write");
+      write_register(ADDR_DECAY_PERIOD, 2);
+      draw_spectra(1);
+      command(COMMAND_DECAY | COMMAND_CLEAR, 0, 64, readout_id, decay_id);
+      expect_register(ADDR_SPECTRUM_COUNT, 0);
+      draw_spectra(2);
+      readout_and_compare();
+      write_register(ADDR_DECAY_PERIOD, 0);
+      expect_counters();
+    endtask
+
+    // The last bin of the spectrum that completes a period is offered a chosen number of
+    // cycles after the clear's request, so that it is drawn before the access, in it, in
+    // the next cycle or later. With a period of 2, the spectrum drawn after it tells the
+    // three outcomes apart.
+    localparam int RACE_LEAD = 32;
+
+    typedef enum {MET_RUNNING, MET_NONE, MET_NEW, MET_UNRESOLVED} meeting_outcome;
+
+    task automatic clear_meets_spectrum(int period, int offset, ref int outcomes[4]);
+      int rows [$];
+      int spectra_before;
+      int restart_id;
+      int place;
+      meeting_outcome outcome;
+      phase($sformatf("clear as a period of %0d ends, last bin offered %0d cycles after the request", period, offset));
+      write_register(ADDR_DECAY_PERIOD, period);
+      if (period > 1)
+        draw_spectra(period - 1);
+      random_walk(rows, COLUMNS, 6);
+      send_rows(rows[0:COLUMNS - 2], 0);
+      wait_input_drained();
+      // The banks take passes in two cycles of each four, and reg_clk is 2.4 clk cycles
+      // long, so a random start moves the access against both
+      wait_clock(QUIET_CYCLES + random_range(0, 11));
+      spectra_before = history.accepted();
+      fork
+        begin
+          wait_clock(RACE_LEAD);
+          request(COMMAND_CLEAR);
+        end
+        begin
+          wait_clock(RACE_LEAD + offset);
+          send_rows(rows[COLUMNS - 1:COLUMNS - 1]);
+        end
+      join
+      restart_id = last_restart_id;
+      wait_idle();
+      if (period > 1)
+        draw_spectra(1);
+      readout_and_compare();
+
+      // With a period of 1 the spectrum completes a period toward either
+      place = history.restart_place(restart_id);
+      if (place == 2 * spectra_before + 1)
+        outcome = MET_NONE;
+      else if (place == 2 * spectra_before && period > 1)
+        outcome = MET_NEW;
+      else if (place == 2 * spectra_before + 2 || (place == 2 * spectra_before && period == 1))
+        outcome = MET_RUNNING;
+      else
+        outcome = MET_UNRESOLVED;
+      outcomes[outcome]++;
+      if (verbose)
+        $display("cycle %0d: restart window %0d to %0d, meeting spectrum %0d, %s", cycle,
+                 last_restart_first, last_restart_last, spectra_before + 1, outcome.name());
+      expect_count_after_clear(outcome == MET_NEW);
+    endtask
+
+    task automatic run_clear_race();
+      watchdog_cycles = 800000;
+      start_engine();
+      clear_bitmap();
+      build_level_table();
+      write_register(ADDR_DECAY_SHIFT, 1);
+      for (int period = 2; period > 0; period--) begin
+        int outcomes [4] = '{0, 0, 0, 0};
+        clear_meets_spectrum(period, -30, outcomes);
+        for (int pass = 0; pass < 2; pass++)
+          for (int offset = -12; offset <= -2; offset++)
+            clear_meets_spectrum(period, offset, outcomes);
+        clear_meets_spectrum(period, 12, outcomes);
+        $display("%s: period %0d, spectra that met the clear: %0d toward the running period, %0d toward none, %0d toward the new period, %0d unresolved",
+                 test_name, period, outcomes[MET_RUNNING], outcomes[MET_NONE], outcomes[MET_NEW], outcomes[MET_UNRESOLVED]);
+      end
+      write_register(ADDR_DECAY_PERIOD, 0);
+      expect_counters();
+    endtask
+
   endclass
 
   testbench bench = new;
@@ -2623,6 +2947,8 @@
       "bist":               bench.run_bist();
       "registers":          bench.run_registers();
       "arithmetic":         bench.run_arithmetic();
+      "clear_period":       bench.run_clear_period();
+      "clear_race":         bench.run_clear_race();
       default:              bench.fail($sformatf("unknown test '%s'", test_name));
     endcase
     bench.finish_run();
