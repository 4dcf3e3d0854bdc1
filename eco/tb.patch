--- x/tb/density_engine_tb.sv
+++ x/tb/density_engine_tb.sv
@@ -184,9 +184,31 @@
   logic [7:0] trig_bin_seen = 0;
   longint trigger_relax_until = -1;
   longint triggers_seen = 0;
+  bit count_due = 0;                         // a trigger that the counters take at the next clk edge
+  int count_bin = 0;
   int latency_min = 1000;
   int latency_max = 0;
 
+  // SINGLE-SHOT CHECK
+  // A timed case knows the clk edge of its CONTROL access and models CONTROL edge by edge
+  typedef struct {
+    longint at_cycle;
+    int spectrum;
+    int index;
+  } accept_record;
+
+  int raised_spectrum = 0;                   // last spectrum whose first violation raised the trigger
+  bit trigger_timed = 0;
+  bit trigger_unsure = 0;                    // trigger_enable moves at an unknown edge, so any violation may trigger
+  bit timed_access = 0;                      // the planned CONTROL access, not yet modelled
+  longint timed_edge = 0;
+  bit timed_write = 0;
+  bit [31:0] timed_data = 0;
+  bit [31:0] timed_before = 0;               // CONTROL before the planned edge, as a read returns it
+  int timed_raises = 0;
+  accept_record accept_log [$];
+  bit accept_logging = 0;
+
   // BIST INPUT STOP
   bit bist_stop_pending = 0;
   bit bist_stopped = 0;
@@ -208,6 +230,7 @@
   bit access_is_read = 0;
   int reg_cycles_since_reset = 0;            // accesses soon after a reset have their own limit
   longint access_request_cycle = 0;
+  real access_ack_time = 0.0;                // when the master last saw reg_ack
   int access_latency_max = 0;
   int release_hold_max = 0;                  // reg_clk cycles that the master may keep reg_req after reg_ack
   int ack_boundary = 0;                      // spectra accepted when the last access was acknowledged
@@ -225,6 +248,10 @@
   // STEP TIMES
   real step_due = 0.0;                       // next clk step, once the period is measured
   real reg_step_due = 0.0;
+  real clk_step_period = 8.333;
+  real reg_step_period = REG_CLK_PERIOD_NS;
+  real last_step_time = 0.0;
+  real last_reg_step_time = 0.0;
 
   // TEST CHAINING
   bit between_tests = 0;                     // both resets held while the next test waits for its start
@@ -280,11 +307,18 @@
       bit ready_now;
       bit valid_now;
       cycle++;
+      last_step_time = $realtime;
       if (between_tests)
         return;
       if (cycle > watchdog_cycles)
         fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
 
+      // TRIGGER_COUNT and LAST_TRIGGER take a trigger at the edge that ends trig_hit
+      if (count_due) begin
+        count_due = 0;
+        registers.trigger(count_bin);
+      end
+
       // reset edges
       if (!rst_n) begin
         core_low_edges++;
@@ -463,14 +497,25 @@
       if (verbose)
         $display("cycle %0d: spectrum %0d bin %0d (%0d, %0d) level %0d row %0d%s", at_cycle, spectrum_id,
                  framing.index, accepted.i, accepted.q, level, row, framing.ends ? ", last" : "");
-      if (trigger_enable_model) begin
-        verdict = mask_verdict(framing.index, level);
-        if (verdict != 0) begin
-          expected_triggers.push_back('{at_cycle: at_cycle + TRIGGER_LATENCY, spectrum: spectrum_id,
-                                         index: framing.index, optional: verdict == 2});
-          violation_log.push_back('{at_cycle: at_cycle, index: framing.index});
-          if (violation_log.size() > 64)
-            void'(violation_log.pop_front());
+      if (accept_logging)
+        accept_log.push_back('{at_cycle: at_cycle, spectrum: spectrum_id, index: framing.index});
+      verdict = mask_verdict(framing.index, level);
+      if (trigger_timed) begin
+        timed_compare(at_cycle, framing.index, verdict);
+      end else if (trigger_unsure) begin
+        if (verdict != 0)
+          expect_trigger(at_cycle, framing.index, 1);
+      end else if (trigger_enable_model && verdict != 0) begin
+        expect_trigger(at_cycle, framing.index, verdict == 2);
+        // In single-shot mode the first certain violation disarms the bins after it
+        if (verdict == 1 && raised_spectrum != spectrum_id) begin
+          raised_spectrum = spectrum_id;
+          if (registers.control[1]) begin
+            registers.raise();
+            trigger_enable_model = 0;
+          end
+        end else if (verdict == 2 && registers.control[1]) begin
+          fail("testbench: single-shot trigger on a mask word that is being written");
         end
       end
       if (framing.ends) begin
@@ -491,6 +536,47 @@
       end
     endfunction
 
+    function automatic void expect_trigger(longint at_cycle, int index, bit optional);
+      expected_triggers.push_back('{at_cycle: at_cycle + TRIGGER_LATENCY, spectrum: spectrum_id,
+                                     index: index, optional: optional});
+      violation_log.push_back('{at_cycle: at_cycle, index: index});
+      if (violation_log.size() > 64)
+        void'(violation_log.pop_front());
+    endfunction
+
+    // The bin reaches the compare stage RAISE_LATENCY edges after its acceptance. A planned
+    // CONTROL access before that edge is modelled first, and one at that edge with it.
+    function automatic void timed_compare(longint at_cycle, int index, int verdict);
+      longint compare_edge = at_cycle + RAISE_LATENCY;
+      bit at_edge;
+      bit raised;
+      bit [31:0] previous;
+      if (verdict == 2)
+        fail("testbench: timed compare on a mask word that is being written");
+      if (timed_access && timed_edge < compare_edge)
+        model_timed_access();
+      at_edge = timed_access && timed_edge == compare_edge;
+      previous = registers.control_edge(verdict == 1 && raised_spectrum != spectrum_id, at_edge, timed_write,
+                                        timed_data, raised);
+      if (at_edge) begin
+        timed_before = previous;
+        timed_access = 0;
+      end
+      if (raised) begin
+        raised_spectrum = spectrum_id;
+        timed_raises++;
+        expect_trigger(at_cycle, index, 0);
+      end
+      trigger_enable_model = registers.control[0];
+    endfunction
+
+    function automatic void model_timed_access();
+      bit raised;
+      timed_before = registers.control_edge(0, 1, timed_write, timed_data, raised);
+      timed_access = 0;
+      trigger_enable_model = registers.control[0];
+    endfunction
+
     function automatic void bist_input_stops();
       bist_stopped = 1;
       first_accept_after_stop = 0;
@@ -581,7 +667,11 @@
         if (verbose)
           $display("cycle %0d: trig_hit bin %0d", cycle, due.index);
         spectrum_triggered[due.spectrum] = 1;
-        registers.trigger(due.index);
+        // A trigger seen once rst_n has fallen is not counted, since the reset clears the counters
+        if (core_low_edges == 0) begin
+          count_due = 1;
+          count_bin = due.index;
+        end
         triggers_seen++;
         measure_latency();
       end else begin
@@ -659,6 +749,7 @@
       bit ack_now;
       bit [31:0] rdata_now;
       reg_cycle++;
+      last_reg_step_time = $realtime;
       if (between_tests)
         return;
       port_low_reg_edges = reg_rst_n ? 0 : port_low_reg_edges + 1;
@@ -749,6 +840,7 @@
           break;
         if (ack_seen) begin
           acknowledged = 1;
+          access_ack_time = $realtime;
           ack_boundary = history.accepted();
           break;
         end
@@ -2986,7 +3078,7 @@
       longint base;
       watchdog_cycles = 250000 * DEPTH_SCALE;
       start_engine();
-      expect_register(ADDR_ID, BANK_ROWS == 16 ? 32'h4445_4D02 : 32'h4445_0D02);
+      expect_register(ADDR_ID, BANK_ROWS == 16 ? 32'h4445_4D03 : 32'h4445_0D02);
       clear_bitmap();
       build_level_table();
       write_register(ADDR_DECAY_SHIFT, 1);
@@ -3448,6 +3540,779 @@
       expect_counters();
     endtask
 
+    // SINGLE-SHOT TRIGGER
+    // Revision 3: with CONTROL.single_shot set, the compare stage's raise clears trigger_enable
+    // at its own edge, so each write that sets trigger_enable gives one trigger
+
+    localparam bit [31:0] ARMED = CONTROL_TRIGGER_ENABLE | CONTROL_SINGLE_SHOT;
+    localparam real EDGE_CLEARANCE_NS = 1.5;   // timed requests use reg_clk edges this far from every clk edge
+    localparam int TRAIN_BINS = 14;
+    localparam int SETTLE_CYCLES = 32;         // one-bin spectra leave the pipeline and the row FIFO in this time
+
+    int access_lead = 0;                       // clk edges from the reg_clk edge that takes a request to its access
+
+    task automatic wait_quiet();
+      wait_input_drained();
+      while (!engine_quiet())
+        next_cycle();
+    endtask
+
+    task automatic wait_settled();
+      wait_input_drained();
+      while (cycle - last_drawn_cycle <= SETTLE_CYCLES)
+        next_cycle();
+    endtask
+
+    function automatic void expect_violation(fft_bin made, int index);
+      if (!violates(level_of(made), registers.mask[index]))
+        fail($sformatf("testbench: the bin meant to violate mask word %0d does not", index));
+    endfunction
+
+    // Bin 0 moved off its mask word, as a spectrum of its own
+    function automatic fft_bin one_bin_violation();
+      fft_bin made = shifted_bin(0, 3);
+      expect_violation(made, 0);
+      made.last = 1;
+      return made;
+    endfunction
+
+    task automatic expect_triggers(longint seen, int count);
+      if (triggers_seen - seen != count)
+        fail($sformatf("%0d triggers, model %0d", triggers_seen - seen, count));
+    endtask
+
+    // TIMED ACCESSES
+    // A request raised just after a reg_clk step is taken at the next reg_clk edge. Where
+    // that edge lies clear of every clk edge, the request crosses in the same number of clk
+    // cycles each time, so the access falls a fixed number of clk edges after it.
+
+    // The edge that takes a request raised after reg_clk step reg_cycle + steps, and the clk
+    // edges up to it
+    function automatic bit request_edge(int steps, output longint edges_before);
+      real taken = last_reg_step_time - SAMPLE_DELAY_NS + (steps + 1) * reg_step_period;
+      real since = taken - (last_step_time - SAMPLE_DELAY_NS);
+      longint whole = longint'($floor(since / clk_step_period));
+      real phase_ns = since - real'(whole) * clk_step_period;
+      edges_before = cycle + whole;
+      return phase_ns > EDGE_CLEARANCE_NS && phase_ns < clk_step_period - EDGE_CLEARANCE_NS;
+    endfunction
+
+    function automatic void plan_request(longint earliest, output longint request_step, output longint edges_before);
+      for (int steps = 1; steps < 100; steps++)
+        if (request_edge(steps, edges_before) && edges_before >= earliest) begin
+          request_step = reg_cycle + steps;
+          return;
+        end
+      fail("testbench: no reg_clk edge clear of the clk edges");
+    endfunction
+
+    task automatic wait_request_step(longint request_step);
+      while (reg_cycle < request_step)
+        next_reg_cycle();
+      if (reg_cycle != request_step)
+        fail("testbench: timed request planned too late");
+    endtask
+
+    // Runs beside the timed access, which raises reg_req at the planned step
+    task automatic watch_timed_request(longint edges_before, output longint ack_cycle);
+      next_reg_cycle();
+      if (cycle != edges_before)
+        fail($sformatf("testbench: request taken after clk edge %0d, planned after %0d", cycle, edges_before));
+      while (!ack_seen)
+        next_reg_cycle();
+      ack_cycle = cycle;
+    endtask
+
+    task automatic timed_register_access(longint request_step, longint edges_before, bit write, bit [11:0] address,
+                                         bit [31:0] data, output bit [31:0] read_data, output longint ack_cycle);
+      bit acknowledged;
+      wait_request_step(request_step);
+      fork
+        reg_access(write, address, data, read_data, acknowledged);
+        watch_timed_request(edges_before, ack_cycle);
+      join
+      if (!acknowledged)
+        fail($sformatf("timed access to %03h given up", address));
+    endtask
+
+    task automatic timed_control_access(longint request_step, longint edges_before, bit write, bit [31:0] data,
+                                        output bit [31:0] read_data, output longint ack_cycle);
+      timed_register_access(request_step, edges_before, write, ADDR_CONTROL, data, read_data, ack_cycle);
+    endtask
+
+    // The first bin is accepted at clk edge at and the others follow as their gaps say
+    task automatic offer_at(longint at, fft_bin batch [$]);
+      while (cycle < at - 2)
+        next_cycle();
+      if (cycle != at - 2 || fft_valid || bin_queue.size() != 0)
+        fail($sformatf("testbench: bins for clk edge %0d not offered in time", at));
+      foreach (batch[n])
+        bin_queue.push_back(batch[n]);
+    endtask
+
+    function automatic longint accepted_at(int spectrum, int index);
+      foreach (accept_log[n])
+        if (accept_log[n].spectrum == spectrum && accept_log[n].index == index)
+          return accept_log[n].at_cycle;
+      return -1;
+    endfunction
+
+    function automatic void expect_accepted(int position, longint at);
+      if (accept_log.size() <= position || accept_log[position].at_cycle != at)
+        fail($sformatf("testbench: bin %0d of the timed case not accepted at clk edge %0d", position, at));
+    endfunction
+
+    // The bench learns the edge of an access from the ports. With single_shot clear, a CONTROL
+    // write sets trigger_enable while one-bin spectra, each violating, reach the compare stage
+    // at every other clk edge. The first to trigger was compared in an edge after the write,
+    // and two trains one edge apart place the write exactly. The access must fall after the
+    // edge that takes the request and before reg_ack rises.
+    task automatic learn_access_lead();
+      int first_trigger [2];
+      fft_bin violating = one_bin_violation();
+      for (int train = 0; train < 2; train++) begin
+        fft_bin train_bins [$];
+        longint request_step;
+        longint edges_before;
+        longint ack_cycle;
+        longint start;
+        bit [31:0] ignored;
+        int first = -1;
+        phase($sformatf("edge of a CONTROL write, train %0d", train));
+        write_register(ADDR_CONTROL, 0);
+        wait_settled();
+        plan_request(cycle + 16, request_step, edges_before);
+        start = edges_before - RAISE_LATENCY + train;
+        for (int n = 0; n < TRAIN_BINS; n++) begin
+          fft_bin made = violating;
+          made.idle_before = n == 0 ? 0 : 1;
+          train_bins.push_back(made);
+        end
+        accept_log.delete();
+        accept_logging = 1;
+        trigger_unsure = 1;
+        fork
+          offer_at(start, train_bins);
+          timed_control_access(request_step, edges_before, 1, CONTROL_TRIGGER_ENABLE, ignored, ack_cycle);
+        join
+        while (cycle <= start + 2 * TRAIN_BINS + TRIGGER_LATENCY)
+          next_cycle();
+        trigger_unsure = 0;
+        accept_logging = 0;
+        void'(registers.write(ADDR_CONTROL, CONTROL_TRIGGER_ENABLE));
+        trigger_enable_model = 1;
+        for (int n = 0; n < TRAIN_BINS; n++) begin
+          bit triggered;
+          expect_accepted(n, start + 2 * n);
+          triggered = spectrum_triggered.exists(accept_log[n].spectrum);
+          if (first < 0 && triggered)
+            first = n;
+          if (first >= 0 && !triggered)
+            fail($sformatf("trigger enabled at the compare edge %0d and disabled at %0d with no write between",
+                           accept_log[first].at_cycle + RAISE_LATENCY, accept_log[n].at_cycle + RAISE_LATENCY));
+        end
+        if (first < 0)
+          fail("no bin of the train triggered after trigger_enable was written");
+        if (first == 0)
+          fail("testbench: the train began after the CONTROL write");
+        first_trigger[train] = int'(accept_log[first].at_cycle + RAISE_LATENCY - edges_before);
+        if (edges_before + first_trigger[train] - 1 >= ack_cycle)
+          fail($sformatf("CONTROL write performed at clk edge %0d or later, reg_ack seen at %0d",
+                         edges_before + first_trigger[train] - 1, ack_cycle));
+      end
+      access_lead = (first_trigger[0] < first_trigger[1] ? first_trigger[0] : first_trigger[1]) - 1;
+      if (first_trigger[0] + first_trigger[1] != 2 * access_lead + 3)
+        fail($sformatf("the trains place the CONTROL write %0d and %0d edges after the request",
+                       first_trigger[0] - 1, first_trigger[1] - 1));
+      if (access_lead < 1)
+        fail("CONTROL write performed before the reg_clk edge that takes its request");
+      $display("%s: access performed %0d clk edges after the reg_clk edge that takes its request", test_name, access_lead);
+    endtask
+
+    // A CONTROL write of value performed offset edges from the raise of a violating one-bin
+    // spectrum, with a second one compared at the edge after the raise
+    task automatic write_meets_raise(int offset, bit [31:0] value);
+      fft_bin violating = one_bin_violation();
+      fft_bin pair [$];
+      longint request_step;
+      longint edges_before;
+      longint ack_cycle;
+      longint first;
+      longint seen = triggers_seen;
+      bit [31:0] ignored;
+      phase($sformatf("CONTROL write of %0d at %0d edges from a raise", value, offset));
+      write_register(ADDR_CONTROL, ARMED);
+      wait_settled();
+      plan_request(cycle + 16, request_step, edges_before);
+      first = edges_before + access_lead - offset - RAISE_LATENCY;
+      pair.push_back(violating);
+      pair.push_back(violating);
+      accept_log.delete();
+      accept_logging = 1;
+      timed_raises = 0;
+      timed_edge = edges_before + access_lead;
+      timed_write = 1;
+      timed_data = value;
+      timed_access = 1;
+      trigger_timed = 1;
+      fork
+        offer_at(first, pair);
+        timed_control_access(request_step, edges_before, 1, value, ignored, ack_cycle);
+      join
+      while (cycle <= first + 1 + TRIGGER_LATENCY)
+        next_cycle();
+      if (timed_access)
+        model_timed_access();
+      trigger_timed = 0;
+      accept_logging = 0;
+      expect_accepted(0, first);
+      expect_accepted(1, first + 1);
+      expect_triggers(seen, timed_raises);
+      expect_model_register(ADDR_CONTROL);
+      expect_model_register(ADDR_TRIGGER_COUNT);
+      if (verbose)
+        $display("cycle %0d: CONTROL write of %0d at %0d edges from a raise: %0d triggers, CONTROL %0d after", cycle,
+                 value, offset, timed_raises, registers.control);
+    endtask
+
+    // A CONTROL read performed offset edges from a raise. At the edge of the clear it returns
+    // the value from before, and after it trigger_enable 0 while trig_hit is still low.
+    task automatic read_meets_raise(int offset);
+      fft_bin violating [$];
+      longint request_step;
+      longint edges_before;
+      longint ack_cycle;
+      longint first;
+      longint seen = triggers_seen;
+      bit [31:0] data;
+      violating.push_back(one_bin_violation());
+      phase($sformatf("CONTROL read at %0d edges from a raise", offset));
+      write_register(ADDR_CONTROL, ARMED);
+      wait_settled();
+      plan_request(cycle + 16, request_step, edges_before);
+      first = edges_before + access_lead - offset - RAISE_LATENCY;
+      accept_log.delete();
+      accept_logging = 1;
+      timed_raises = 0;
+      timed_edge = edges_before + access_lead;
+      timed_write = 0;
+      timed_data = 0;
+      timed_access = 1;
+      trigger_timed = 1;
+      fork
+        offer_at(first, violating);
+        timed_control_access(request_step, edges_before, 0, 0, data, ack_cycle);
+      join
+      while (cycle <= first + TRIGGER_LATENCY)
+        next_cycle();
+      if (timed_access)
+        model_timed_access();
+      trigger_timed = 0;
+      accept_logging = 0;
+      expect_accepted(0, first);
+      expect_triggers(seen, 1);
+      if (data !== timed_before)
+        fail($sformatf("CONTROL read %0d edges from the raise gave %h, model %h", offset, data, timed_before));
+      expect_model_register(ADDR_CONTROL);
+      if (verbose)
+        $display("cycle %0d: CONTROL read at %0d edges from a raise gave %0d", cycle, offset, data);
+    endtask
+
+    // DIRECTED CASES
+
+    // Every access to another address, with the complement of the CONTROL bits in its data,
+    // leaves CONTROL as written
+    task automatic accesses_after_control();
+      bit [11:0] others [$] = '{ADDR_ID, ADDR_COMMAND, ADDR_STATUS, ADDR_REF_LEVEL, ADDR_ROW_SCALE,
+                                ADDR_DECAY_SHIFT, ADDR_TRIGGER_COUNT, ADDR_LAST_TRIGGER, ADDR_BIST_INJECT,
+                                ADDR_MASK + 12'h21, 12'h00F, 12'h201};
+      bit [31:0] settings [$] = '{CONTROL_SINGLE_SHOT, ARMED, CONTROL_TRIGGER_ENABLE, 0};
+      bit [31:0] kept_mask = registers.mask[8'h21];
+      longint seen;
+      int none [$];
+      foreach (settings[c]) begin
+        bit [31:0] pattern = 32'h5A5A_5A58 | (~settings[c] & CONTROL_BITS);
+        phase($sformatf("accesses to other addresses after CONTROL %0d", settings[c]));
+        write_register(ADDR_CONTROL, settings[c]);
+        foreach (others[n]) begin
+          bit [31:0] data;
+          bit acknowledged;
+          if (others[n] == ADDR_COMMAND)
+            request(pattern & ~32'hF);
+          else
+            write_register(others[n], pattern);
+          expect_model_register(ADDR_CONTROL);
+          reg_access(0, others[n], pattern, data, acknowledged);
+          if (!acknowledged || data !== registers.read(others[n], idle_status()))
+            fail($sformatf("register %03h reads %h after CONTROL %0d, model %h", others[n], data, settings[c],
+                           registers.read(others[n], idle_status())));
+          expect_model_register(ADDR_CONTROL);
+        end
+      end
+      write_register(ADDR_REF_LEVEL, REF_LEVEL_RESET);
+      write_register(ADDR_ROW_SCALE, ROW_SCALE_RESET);
+      write_register(ADDR_DECAY_SHIFT, DECAY_SHIFT_RESET);
+      write_register(ADDR_BIST_INJECT, 0);
+      write_register(ADDR_MASK + 12'h21, kept_mask);
+
+      phase("single shot after accesses to other addresses");
+      write_register(ADDR_CONTROL, ARMED);
+      write_register(ADDR_DECAY_SHIFT, 32'hFFFF_FFF4);
+      write_register(ADDR_DECAY_SHIFT, DECAY_SHIFT_RESET);
+      seen = triggers_seen;
+      send_trigger_spectrum('{12}, '{13});
+      send_trigger_spectrum('{0}, none);
+      wait_idle();
+      expect_triggers(seen, 1);
+      expect_counters();
+      expect_model_register(ADDR_CONTROL);
+    endtask
+
+    // One trigger for each write that sets trigger_enable, in a run of violating spectra
+    task automatic one_trigger_per_arm(int arms, int spectra);
+      int none [$];
+      for (int arm = 0; arm < arms; arm++) begin
+        longint seen = triggers_seen;
+        phase($sformatf("arm %0d over %0d violating spectra", arm, spectra));
+        write_register(ADDR_CONTROL, ARMED);
+        send_trigger_spectrum('{random_range(0, COLUMNS - 1)}, none);
+        for (int s = 1; s < spectra; s++) begin
+          int edge_bin [$];
+          edge_bin.push_back(s % 2 ? 0 : COLUMNS - 1);
+          send_trigger_spectrum('{random_range(1, COLUMNS - 2)}, edge_bin);
+        end
+        wait_idle();
+        expect_triggers(seen, 1);
+        expect_counters();
+        expect_model_register(ADDR_CONTROL);
+      end
+    endtask
+
+    // Each of the other CONTROL settings over the same run
+    task automatic control_settings();
+      int none [$];
+      longint seen;
+
+      phase("single_shot clear keeps the trigger armed");
+      write_register(ADDR_CONTROL, CONTROL_TRIGGER_ENABLE);
+      seen = triggers_seen;
+      for (int s = 0; s < 3; s++)
+        send_trigger_spectrum('{20 + s}, none);
+      wait_idle();
+      expect_triggers(seen, 3);
+      expect_model_register(ADDR_CONTROL);
+
+      phase("single_shot set on an armed trigger");
+      write_register(ADDR_CONTROL, ARMED);
+      seen = triggers_seen;
+      for (int s = 0; s < 3; s++)
+        send_trigger_spectrum('{30 + s}, none);
+      wait_idle();
+      expect_triggers(seen, 1);
+      expect_counters();
+
+      phase("violations while disarmed");
+      write_register(ADDR_CONTROL, CONTROL_SINGLE_SHOT);
+      seen = triggers_seen;
+      send_trigger_spectrum('{40}, '{41});
+      wait_idle();
+      expect_triggers(seen, 0);
+      expect_model_register(ADDR_CONTROL);
+
+      phase("armed with no violation");
+      write_register(ADDR_CONTROL, ARMED);
+      send_trigger_spectrum(none, none);
+      send_trigger_spectrum(none, none);
+      wait_idle();
+      expect_model_register(ADDR_CONTROL);
+      seen = triggers_seen;
+      send_trigger_spectrum(none, '{COLUMNS - 1});
+      send_trigger_spectrum('{0}, none);
+      wait_idle();
+      expect_triggers(seen, 1);
+      expect_counters();
+    endtask
+
+    // Violations at bin 255 of one spectrum and bin 0 of the next, accepted spacing cycles
+    // apart, and two more violating spectra. With polled set CONTROL is read all the while;
+    // without it no register access is made until they have all passed.
+    task automatic last_then_first(int spacing, bit polled);
+      fft_bin last_bins [$];
+      fft_bin next [$];
+      int none [$];
+      longint seen;
+      longint start;
+      int spectrum;
+      bit done = 0;
+      string access = "no access";
+      if (polled)
+        access = "CONTROL polled";
+      phase($sformatf("violations at bin 255 and bin 0, %0d cycles apart, %s", spacing, access));
+      write_register(ADDR_CONTROL, ARMED);
+      last_bins = trigger_base;
+      last_bins[COLUMNS - 1] = shifted_bin(COLUMNS - 1, -3);
+      expect_violation(last_bins[COLUMNS - 1], COLUMNS - 1);
+      last_bins[COLUMNS - 1].last = 1;
+      next = trigger_base;
+      next[0] = shifted_bin(0, 3);
+      expect_violation(next[0], 0);
+      next[0].idle_before = spacing - 1;
+      next[COLUMNS - 1].last = 1;
+      next.push_front(last_bins[COLUMNS - 1]);
+      send_bins(last_bins[0:COLUMNS - 2]);
+      wait_quiet();
+      spectrum = spectrum_id;
+      seen = triggers_seen;
+      start = cycle + 4;
+      accept_log.delete();
+      accept_logging = 1;
+      fork
+        begin
+          offer_at(start, next);
+          send_trigger_spectrum('{100}, none);
+          send_trigger_spectrum(none, '{0});
+          wait_input_drained();
+          wait_clock(TRIGGER_LATENCY + 2);
+          done = 1;
+        end
+        begin
+          bit [31:0] data;
+          bit disarmed = 0;
+          while (polled && !done) begin
+            read_register(ADDR_CONTROL, data);
+            if (data !== ARMED && data !== CONTROL_SINGLE_SHOT)
+              fail($sformatf("CONTROL reads %h while single-shot violations pass", data));
+            if (disarmed && data === ARMED)
+              fail("CONTROL armed again with no write");
+            disarmed = data === CONTROL_SINGLE_SHOT;
+          end
+        end
+      join
+      accept_logging = 0;
+      if (accepted_at(spectrum + 1, 0) - accepted_at(spectrum, COLUMNS - 1) != spacing)
+        fail($sformatf("testbench: bins 255 and 0 accepted at clk edges %0d and %0d", accepted_at(spectrum, COLUMNS - 1),
+                       accepted_at(spectrum + 1, 0)));
+      expect_triggers(seen, 1);
+      wait_idle();
+      expect_counters();
+      expect_model_register(ADDR_CONTROL);
+    endtask
+
+    // rst_n clears CONTROL and reg_rst_n keeps it. The first access after each reset is to CONTROL.
+    task automatic resets_while_armed();
+      int none [$];
+      longint seen;
+
+      phase("reg_rst_n while armed");
+      write_register(ADDR_CONTROL, ARMED);
+      wait_reg_clock(3);
+      #(3.3);
+      pulse_reset(RESET_PORT);
+      expect_register(ADDR_CONTROL, ARMED, FIRST_ACCESS_LIMIT);
+      seen = triggers_seen;
+      send_trigger_spectrum('{70}, '{71});
+      send_trigger_spectrum('{5}, none);
+      wait_idle();
+      expect_triggers(seen, 1);
+      expect_model_register(ADDR_CONTROL);
+
+      phase("rst_n while armed");
+      write_register(ADDR_CONTROL, ARMED);
+      wait_reg_clock(3);
+      #(3.1);
+      pulse_reset(RESET_CORE);
+      expect_register(ADDR_CONTROL, 0, FIRST_ACCESS_LIMIT);
+      send_sync_bin();
+      seen = triggers_seen;
+      send_trigger_spectrum('{33}, none);
+      wait_idle();
+      expect_triggers(seen, 0);
+      expect_counters();
+
+      phase("both resets while armed, then an arm as the first access");
+      write_register(ADDR_CONTROL, ARMED);
+      wait_reg_clock(3);
+      #(2.7);
+      pulse_reset(RESET_BOTH);
+      write_register(ADDR_CONTROL, ARMED, FIRST_ACCESS_LIMIT);
+      send_sync_bin();
+      seen = triggers_seen;
+      send_trigger_spectrum('{44}, none);
+      send_trigger_spectrum(none, '{45});
+      wait_idle();
+      expect_triggers(seen, 1);
+      expect_counters();
+      expect_model_register(ADDR_CONTROL);
+    endtask
+
+    // COUNTERS AT THE TRIGGER EDGE
+    // Bins two cycles apart from an idle engine are accepted at planned edges, so the violation
+    // at bin `violating` is accepted at a known edge A. A read of TRIGGER_COUNT or LAST_TRIGGER,
+    // or a clear, is performed at edge A + after. The counters take the trigger at A + 12, the
+    // edge that ends trig_hit: a read there returns the old values and a clear there wins.
+    localparam int COUNTED_AFTER = TRIGGER_LATENCY + 1;
+    localparam int PACED_BINS = 64;
+
+    task automatic access_meets_count(bit [11:0] address, int after, int violating, bit [31:0] control);
+      fft_bin batch [$];
+      longint request_step;
+      longint edges_before;
+      longint ack_cycle;
+      longint start;
+      longint seen = triggers_seen;
+      bit [31:0] count_before = registers.trigger_count;
+      bit [31:0] last_before = 32'(registers.last_trigger);
+      bit [31:0] expected;
+      bit [31:0] data;
+      int readout_id;
+      int decay_id;
+      bit counted;
+      string access = "clear";
+      if (address == ADDR_TRIGGER_COUNT)
+        access = "TRIGGER_COUNT read";
+      else if (address == ADDR_LAST_TRIGGER)
+        access = "LAST_TRIGGER read";
+      phase($sformatf("%s at %0d edges from the acceptance of violating bin %0d", access, after, violating));
+      if (last_before == violating)
+        fail("testbench: LAST_TRIGGER holds the bin of the timed violation already");
+      write_register(ADDR_CONTROL, control);
+      wait_settled();
+      batch = trigger_base[0:PACED_BINS - 1];
+      batch[violating] = shifted_bin(violating, -3);
+      expect_violation(batch[violating], violating);
+      foreach (batch[k]) begin
+        batch[k].idle_before = k == 0 ? 0 : 1;
+        batch[k].last = k == PACED_BINS - 1;
+      end
+      plan_request(cycle + 2 * violating + 24, request_step, edges_before);
+      start = edges_before + access_lead - after - 2 * violating;
+      accept_log.delete();
+      accept_logging = 1;
+      fork
+        offer_at(start, batch);
+        if (address == ADDR_COMMAND) begin
+          wait_request_step(request_step);
+          fork
+            command(COMMAND_CLEAR, 0, 64, readout_id, decay_id);
+            watch_timed_request(edges_before, ack_cycle);
+          join
+        end else begin
+          timed_register_access(request_step, edges_before, 0, address, 0, data, ack_cycle);
+        end
+      join
+      while (cycle <= start + 2 * violating + COUNTED_AFTER + 1)
+        next_cycle();
+      accept_logging = 0;
+      expect_accepted(violating, start + 2 * violating);
+      expect_triggers(seen, 1);
+
+      if (address == ADDR_COMMAND) begin
+        // the clear is applied by the model once acknowledged, after the trigger
+        counted = after < COUNTED_AFTER;
+        registers.trigger_count = counted ? 1 : 0;
+        registers.last_trigger = counted ? 8'(violating) : 0;
+        expect_model_register(ADDR_TRIGGER_COUNT);
+        expect_model_register(ADDR_LAST_TRIGGER);
+      end else begin
+        if (address == ADDR_TRIGGER_COUNT)
+          expected = after > COUNTED_AFTER ? count_before + 1 : count_before;
+        else
+          expected = after > COUNTED_AFTER ? violating : last_before;
+        if (data !== expected)
+          fail($sformatf("%s performed %0d edges after the violating bin's acceptance gave %0d, model %0d",
+                         access, after, data, expected));
+      end
+      wait_idle();
+      expect_counters();
+    endtask
+
+    task automatic counters_at_trigger_edge();
+      int none [$];
+      int violating = 3;
+      phase("a trigger ahead of the timed ones");
+      write_register(ADDR_CONTROL, CONTROL_TRIGGER_ENABLE);
+      send_trigger_spectrum('{1}, none, 8);
+      wait_idle();
+      for (int after = COUNTED_AFTER - 1; after <= COUNTED_AFTER + 1; after++) begin
+        access_meets_count(ADDR_TRIGGER_COUNT, after, violating++, CONTROL_TRIGGER_ENABLE);
+        access_meets_count(ADDR_LAST_TRIGGER, after, violating++, ARMED);
+        access_meets_count(ADDR_COMMAND, after, violating++, after % 2 ? ARMED : CONTROL_TRIGGER_ENABLE);
+      end
+    endtask
+
+    // rst_n of the minimum length falls 3 ns into the clk cycle that starts `position` edges
+    // after a single-shot raise: before trig_hit for positions 0 to 2, with it high at 3.
+    // The trigger may be given only where the reset has not taken hold, and the counters
+    // and CONTROL read 0 after it either way.
+    task automatic core_reset_after_raise(int position);
+      fft_bin violating [$];
+      int none [$];
+      longint start;
+      longint seen;
+      violating.push_back(one_bin_violation());
+      phase($sformatf("rst_n %0d edges after a single-shot raise", position));
+      write_register(ADDR_CONTROL, CONTROL_TRIGGER_ENABLE);
+      send_trigger_spectrum('{2 + position}, none, 8);
+      wait_settled();
+      write_register(ADDR_CONTROL, ARMED);
+      wait_settled();
+      if (registers.trigger_count == 0 || registers.last_trigger == 0)
+        fail("testbench: counters at zero before the reset");
+      seen = triggers_seen;
+      start = cycle + 4;
+      accept_log.delete();
+      accept_logging = 1;
+      offer_at(start, violating);
+      while (cycle < start + RAISE_LATENCY + position)
+        next_cycle();
+      accept_logging = 0;
+      expect_accepted(0, start);
+      #(3.0);
+      pulse_reset(RESET_CORE);
+
+      // the first access that the port takes after the reset
+      expect_register(ADDR_CONTROL, 0, FIRST_ACCESS_LIMIT);
+      expect_register(ADDR_TRIGGER_COUNT, 0);
+      expect_register(ADDR_LAST_TRIGGER, 0);
+      if (verbose)
+        $display("cycle %0d: rst_n %0d edges after a raise, %0d triggers", cycle, position, triggers_seen - seen);
+
+      phase($sformatf("arm after rst_n %0d edges after a raise", position));
+      send_sync_bin();
+      write_register(ADDR_CONTROL, ARMED);
+      seen = triggers_seen;
+      for (int s = 0; s < 3; s++)
+        send_trigger_spectrum('{1 + s}, '{5}, 8);
+      wait_settled();
+      expect_triggers(seen, 1);
+      expect_counters();
+      expect_model_register(ADDR_CONTROL);
+    endtask
+
+    // A CONTROL write that sets single_shot with trigger_enable, or clears it, cut by a reset
+    // of the minimum length that falls 7 ns after reg_clk edge `offset` from reg_req
+    task automatic control_write_cut(reset_kind kind, bit sets, int offset);
+      bit [31:0] earlier = sets ? CONTROL_TRIGGER_ENABLE : ARMED;
+      bit [31:0] written = sets ? ARMED : CONTROL_TRIGGER_ENABLE;
+      bit [31:0] data;
+      bit [31:0] expected;
+      bit acknowledged;
+      bit seen_before_release;
+      longint seen;
+      int none [$];
+      phase($sformatf("%s in reg_clk cycle %0d of a CONTROL write of %0d", kind.name(), offset, written));
+      write_register(ADDR_CONTROL, earlier);
+      wait_reg_clock(2);
+      access_ack_time = 0.0;
+      fork
+        reg_access(1, ADDR_CONTROL, written, data, acknowledged, 200);
+        begin
+          wait (reg_req === 1'b1);
+          wait_reg_clock(offset);
+          #(7.0);
+          pulse_reset(kind);
+        end
+      join
+
+      seen_before_release = acknowledged && access_ack_time < reset_release_time;
+
+      // the first access that the port takes after the reset
+      read_register(ADDR_CONTROL, data, FIRST_ACCESS_LIMIT);
+      case (kind)
+        // A write seen acknowledged before rst_n rose was performed before it, and any other after it
+        RESET_CORE: begin
+          if (!acknowledged)
+            fail("CONTROL write not served after rst_n alone");
+          expected = seen_before_release ? 0 : written;
+          if (data !== expected)
+            fail($sformatf("CONTROL reads %0d after rst_n in its write, model %0d (%s)", data, expected,
+                           expected == 0 ? "acknowledged before the release" : "served after the reset"));
+        end
+        RESET_PORT:
+          if (data !== written && (data !== earlier || acknowledged))
+            fail($sformatf("CONTROL reads %0d after reg_rst_n in its write, model %0d%s", data, written,
+                           acknowledged ? "" : $sformatf(" or %0d", earlier)));
+        RESET_BOTH:
+          if (data !== 0)
+            fail($sformatf("CONTROL reads %0d after both resets in its write, model 0", data));
+      endcase
+      if (verbose)
+        $display("cycle %0d: %s, acknowledged %0d, CONTROL %0d", cycle, phase_name, acknowledged, data);
+      registers.control = data & CONTROL_BITS;
+      trigger_enable_model = data[0];
+      if (kind != RESET_PORT)
+        send_sync_bin();
+
+      // the trigger follows the bits that CONTROL reads
+      seen = triggers_seen;
+      for (int s = 0; s < 3; s++)
+        send_trigger_spectrum('{2 + s}, none, 6);
+      wait_settled();
+      expect_triggers(seen, data[0] ? (data[1] ? 1 : 3) : 0);
+      expect_model_register(ADDR_CONTROL);
+
+      phase($sformatf("arm after %s in reg_clk cycle %0d of a CONTROL write", kind.name(), offset));
+      write_register(ADDR_CONTROL, ARMED);
+      seen = triggers_seen;
+      send_trigger_spectrum('{1}, none, 6);
+      send_trigger_spectrum('{3}, '{4}, 6);
+      wait_settled();
+      expect_triggers(seen, 1);
+      expect_model_register(ADDR_TRIGGER_COUNT);
+      expect_model_register(ADDR_CONTROL);
+    endtask
+
+    task automatic run_single_shot();
+      bit [31:0] values [$] = '{ARMED, 0, CONTROL_TRIGGER_ENABLE, CONTROL_SINGLE_SHOT};
+      int rows [$];
+      int learned;
+      watchdog_cycles = 150000 * DEPTH_SCALE;
+      if (REVISION < 3)
+        fail("testbench: CONTROL.single_shot is a revision 3 register");
+      start_engine();
+      build_level_table();
+
+      phase("mask around the base spectrum");
+      random_walk(rows, COLUMNS, 6, depth_row(20), depth_row(80));
+      rows_to_bins(trigger_base, rows, 0);
+      load_mask_for(trigger_base, 64);
+      expect_model_register(ADDR_CONTROL);
+
+      accesses_after_control();
+      one_trigger_per_arm(1, 4);
+      control_settings();
+      for (int spacing = 1; spacing <= 3; spacing++)
+        last_then_first(spacing, 1);
+      for (int spacing = 1; spacing <= 2; spacing++)
+        last_then_first(spacing, 0);
+
+      learn_access_lead();
+      foreach (values[v])
+        for (int offset = -4; offset <= 4; offset++)
+          write_meets_raise(offset, values[v]);
+      for (int offset = -2; offset <= 4; offset++)
+        read_meets_raise(offset);
+      counters_at_trigger_edge();
+      learned = access_lead;
+      learn_access_lead();
+      if (access_lead != learned)
+        fail($sformatf("the access edge moved from %0d to %0d clk edges after the request", learned, access_lead));
+
+      resets_while_armed();
+      for (int position = 0; position < 4; position++)
+        core_reset_after_raise(position);
+      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
+        for (int sets = 1; sets >= 0; sets--)
+          for (int offset = 0; offset < 8; offset++) begin
+            control_write_cut(reset_kind'(kind), sets, offset);
+            if (offset == 7)
+              expect_counters();
+          end
+      write_register(ADDR_CONTROL, 0);
+      wait_idle();
+      expect_counters();
+    endtask
+
   endclass
 
   testbench bench = new;
@@ -3478,6 +4343,7 @@
     bench.clock_step();
     @(posedge clk);
     period = $realtime - first_edge;
+    clk_step_period = period;
     #(SAMPLE_DELAY_NS);
     forever begin
       bench.clock_step();
@@ -3495,6 +4361,7 @@
     bench.reg_step();
     @(posedge reg_clk);
     period = $realtime - first_edge;
+    reg_step_period = period;
     #(SAMPLE_DELAY_NS);
     forever begin
       bench.reg_step();
@@ -3573,9 +4440,23 @@
     trig_bin_seen = 0;
     trigger_relax_until = -1;
     triggers_seen = 0;
+    count_due = 0;
+    count_bin = 0;
     latency_min = 1000;
     latency_max = 0;
 
+    raised_spectrum = 0;
+    trigger_timed = 0;
+    trigger_unsure = 0;
+    timed_access = 0;
+    timed_edge = 0;
+    timed_write = 0;
+    timed_data = 0;
+    timed_before = 0;
+    timed_raises = 0;
+    accept_log.delete();
+    accept_logging = 0;
+
     bist_stop_pending = 0;
     bist_stopped = 0;
     first_accept_after_stop = 0;
@@ -3594,6 +4475,7 @@
     access_is_read = 0;
     reg_cycles_since_reset = 0;
     access_request_cycle = 0;
+    access_ack_time = 0.0;
     access_latency_max = 0;
     release_hold_max = 0;
     ack_boundary = 0;
@@ -3633,6 +4515,7 @@
       "clear_period":       bench.run_clear_period();
       "clear_race":         bench.run_clear_race();
       "peak":               bench.run_peak();
+      "single_shot":        bench.run_single_shot();
       default:              bench.fail($sformatf("unknown test '%s'", test_name));
     endcase
   endtask
