Revision 2 of the specification: the model change of release 1.1, applied by make to a copy in the build folder.
--- x/model/density_model.sv
+++ x/model/density_model.sv
@@ -29,7 +29,8 @@
   localparam bit [11:0] ADDR_BIST_INJECT    = 12'h00D;
   localparam bit [11:0] ADDR_MASK           = 12'h100;
 
-  localparam bit [31:0] ID_VALUE = {16'h4445, 8'(NUM_BANKS), 8'h01};
+  // Revision 2 of the specification; release 1.0 reads 8'h01
+  localparam bit [31:0] ID_VALUE = {16'h4445, 8'(NUM_BANKS), 8'h02};
   localparam bit [15:0] REF_LEVEL_RESET = 16'h6C00;
   localparam bit [15:0] ROW_SCALE_RESET = 16'h0100;
   localparam bit [3:0]  DECAY_SHIFT_RESET = 4'd4;
@@ -43,8 +44,9 @@
   localparam bit [31:0] BIST_DONE       = 32'h1_0000;
   localparam bit [31:0] BIST_INJECT_ENABLE = 32'h100;
 
-  // Work that the banks serve one at a time
-  typedef enum int {WORK_DECAY, WORK_READOUT, WORK_BIST} work_kind;
+  // Work that the banks serve one at a time, and restarts of the periodic decay count,
+  // which take a place in spectrum order as work does
+  typedef enum int {WORK_DECAY, WORK_READOUT, WORK_BIST, WORK_RESTART} work_kind;
 
   // POWER, LOG AND LEVEL
 
@@ -256,7 +258,7 @@
     bit [7:0]  last_trigger;
     bit [31:0] bist_status;
     bit [31:0] bist_inject;
-    int        period_phase;   // spectra since the last DECAY_PERIOD write or reset
+    int        period_phase;   // spectra since the last DECAY_PERIOD write, clear of the counters or reset
     bit [31:0] mask [COLUMNS];
     bit        mask_known [COLUMNS];
 
@@ -341,6 +343,8 @@
             trigger_count = 0;
             framing_errors = 0;
             last_trigger = 0;
+            // Revision 2: the clear restarts the count of the periodic decay
+            period_phase = 0;
           end
           return data & 32'h7;
         end
@@ -399,6 +403,12 @@
   // bitmap for each order of work and spectra that the rules allow, and a readout
   // removes every candidate whose words it does not match. Spectra are held back
   // until no request can start before them any more, and then committed.
+  //
+  // Each candidate also counts the spectra of the periodic decay. A DECAY_PERIOD
+  // write or a clear of the counters restarts the count at a place in spectrum
+  // order that is known only within the window of its register access, and the
+  // spectrum that meets the restart may count toward no period. A sweep falls due
+  // in a candidate when its count reaches the period.
 
   class bank_work;
     int id;
@@ -408,6 +418,9 @@
     int last_boundary;   // -1 until the request is acknowledged
     int after;           // work that must run first, 0 for none
     bit passing;         // a BIST run that leaves every SRAM at zero
+    bit periodic;        // a sweep due by the period count, at exactly one boundary
+    bit new_period;      // a restart by a DECAY_PERIOD write, which also sets the period
+    bit [15:0] period;
   endclass
 
   class history_candidate;
@@ -416,6 +429,10 @@
     bitmap_image snapshot [int];
     string trail;        // order of work and spectra, unique per candidate
     int matched_words;
+    bit [15:0] decay_period;
+    int period_phase;    // spectra counted since the last restart
+    int skipped_by;      // restart whose meeting spectrum counts toward no period, 0 for none
+    int restart_place [int];   // restart id to 2 x boundary, plus 1 where the next spectrum counted toward none
 
     function history_candidate copy();
       history_candidate other = new;
@@ -425,9 +442,18 @@
         other.snapshot[id] = snapshot[id];
       other.trail = trail;
       other.matched_words = matched_words;
+      other.decay_period = decay_period;
+      other.period_phase = period_phase;
+      other.skipped_by = skipped_by;
+      other.restart_place = restart_place;
       return other;
     endfunction
 
+    function bit same_period(history_candidate other);
+      return decay_period == other.decay_period && period_phase == other.period_phase &&
+             skipped_by == other.skipped_by;
+    endfunction
+
     function string open_ids();
       string text = "";
       foreach (applied[id])
@@ -451,6 +477,7 @@
     bank_work open_work [$];
     int boundary;        // spectra committed to the candidates
     row_list waiting [$];  // spectra accepted and not yet committed
+    int waiting_shift [$];   // DECAY_SHIFT when each waiting spectrum ended
     int next_id;
     int most_candidates;
     string last_error;
@@ -466,7 +493,7 @@
       most_candidates = 1;
     endfunction
 
-    // A core reset drops all work; the counts stay, but are lost where work or rows were in flight
+    // A core reset drops all work and the period count; the counts stay, but are lost where work or rows were in flight
     function void reset(bit bitmap_lost);
       history_candidate only;
       void'(commit(accepted()));
@@ -534,17 +561,73 @@
       return count;
     endfunction
 
-    // Open work that changes counts, which a readout never does
+    // Bank work requested and not yet known to be done
+    function bit bank_work_open();
+      foreach (open_work[n])
+        if (open_work[n].kind != WORK_RESTART)
+          return 1;
+      return 0;
+    endfunction
+
+    // Open work that changes counts, which a readout or a restart never does
     function bit counts_open();
+      void'(commit(accepted()));
       foreach (open_work[n])
-        if (open_work[n].kind != WORK_READOUT)
+        if (open_work[n].kind == WORK_DECAY || open_work[n].kind == WORK_BIST)
           return 1;
       return 0;
     endfunction
 
+    // A restart of the period count; the caller gives the first boundary and, at the acknowledge, the last
+    function int restart(bit new_period, bit [15:0] period, int first_boundary);
+      int id = request(WORK_RESTART, 0);
+      foreach (open_work[n])
+        if (open_work[n].id == id) begin
+          open_work[n].new_period = new_period;
+          open_work[n].period = period;
+          open_work[n].first_boundary = first_boundary > boundary ? first_boundary : boundary;
+        end
+      return id;
+    endfunction
+
+    // With no spectrum waiting and no bank work open, a restart takes its place at once
+    function void set_last(int id, int last_boundary);
+      foreach (open_work[n])
+        if (open_work[n].id == id)
+          open_work[n].last_boundary = last_boundary;
+      if (waiting.size() == 0 && last_boundary == boundary && !bank_work_open()) begin
+        expand();
+        prune_late();
+        retire();
+      end
+    endfunction
+
+    function int first_boundary_of(int id);
+      foreach (open_work[n])
+        if (open_work[n].id == id)
+          return open_work[n].first_boundary;
+      return 0;
+    endfunction
+
+    // Place of a restart in every candidate left (see restart_place), -1 where they differ
+    function int restart_place(int id);
+      int place = -1;
+      foreach (candidates[n]) begin
+        if (!candidates[n].restart_place.exists(id))
+          return -1;
+        if (n > 0 && candidates[n].restart_place[id] != place)
+          return -1;
+        place = candidates[n].restart_place[id];
+      end
+      return place;
+    endfunction
+
     local function bit eligible(history_candidate candidate, bank_work work);
       if (candidate.applied.exists(work.id))
         return 0;
+      // The meeting spectrum is drawn before the next register access is performed
+      if (work.kind == WORK_RESTART && candidate.skipped_by != 0)
+        return 0;
       if (work.first_boundary > boundary)
         return 0;
       if (work.last_boundary >= 0 && work.last_boundary < boundary)
@@ -554,10 +637,12 @@
           if (open_work[n].id == work.after)
             return 0;
       end
+      // Requests of one kind are served in order; a periodic sweep has its own boundary
       foreach (open_work[n]) begin
         if (open_work[n].id == work.id)
           break;
-        if (open_work[n].kind == work.kind && !candidate.applied.exists(open_work[n].id))
+        if (open_work[n].kind == work.kind && !open_work[n].periodic && !work.periodic &&
+            !candidate.applied.exists(open_work[n].id))
           return 0;
       end
       return 1;
@@ -573,9 +658,26 @@
           candidate.image.known = work.passing;
         end
         WORK_READOUT: candidate.snapshot[work.id] = candidate.image.copy();
+        WORK_RESTART: begin
+          if (work.new_period)
+            candidate.decay_period = work.period;
+          candidate.period_phase = 0;
+          candidate.restart_place[work.id] = 2 * boundary;
+        end
       endcase
     endfunction
 
+    // The spectrum that meets a restart may count toward no period, unless it would lie past the window
+    local function bit may_skip(bank_work work);
+      return work.kind == WORK_RESTART && (work.last_boundary < 0 || boundary < work.last_boundary);
+    endfunction
+
+    local function void skip_next(history_candidate candidate, bank_work work);
+      candidate.skipped_by = work.id;
+      candidate.trail = {candidate.trail, "none "};
+      candidate.restart_place[work.id] = 2 * boundary + 1;
+    endfunction
+
     // Every order in which open work can run at the current boundary
     function void expand();
       history_candidate todo [$];
@@ -594,6 +696,11 @@
             history_candidate branch = candidate.copy();
             apply(branch, open_work[n]);
             todo.push_back(branch);
+            if (may_skip(open_work[n])) begin
+              branch = branch.copy();
+              skip_next(branch, open_work[n]);
+              todo.push_back(branch);
+            end
           end
       end
       candidates = result;
@@ -605,10 +712,13 @@
       history_candidate kept [$];
       foreach (candidates[n]) begin
         bit late = 0;
-        foreach (open_work[w])
+        foreach (open_work[w]) begin
           if (open_work[w].last_boundary >= 0 && open_work[w].last_boundary <= boundary &&
               !candidates[n].applied.exists(open_work[w].id))
             late = 1;
+          if (open_work[w].id == candidates[n].skipped_by && !may_skip(open_work[w]))
+            late = 1;
+        end
         if (!late)
           kept.push_back(candidates[n]);
       end
@@ -621,7 +731,7 @@
       foreach (open_work[w]) begin
         bit everywhere = 1;
         foreach (candidates[n])
-          if (!candidates[n].applied.exists(open_work[w].id))
+          if (!candidates[n].applied.exists(open_work[w].id) || candidates[n].skipped_by == open_work[w].id)
             everywhere = 0;
         if (everywhere && open_work[w].kind != WORK_READOUT) begin
           foreach (candidates[n])
@@ -635,18 +745,53 @@
         for (int m = candidates.size() - 1; m > n; m--)
           if (candidates[n].snapshot.size() == 0 && candidates[m].snapshot.size() == 0 &&
               candidates[n].open_ids() == candidates[m].open_ids() &&
+              candidates[n].same_period(candidates[m]) &&
               candidates[n].image.same(candidates[m].image))
             candidates.delete(m);
     endfunction
 
-    function void complete_spectrum(const ref int rows[$]);
+    function void complete_spectrum(const ref int rows[$], input int shift);
       waiting.push_back(rows);
+      waiting_shift.push_back(shift);
+    endfunction
+
+    // Counts a drawn spectrum in every candidate. A sweep that falls due in some of them
+    // is work at this boundary alone, which the others have done without effect.
+    local function void count_period(int shift);
+      bit due [$];
+      bit any = 0;
+      foreach (candidates[n]) begin
+        history_candidate candidate = candidates[n];
+        bit reached = 0;
+        if (candidate.skipped_by != 0) begin
+          candidate.skipped_by = 0;
+        end else if (candidate.decay_period != 0) begin
+          candidate.period_phase++;
+          if (candidate.period_phase == int'(candidate.decay_period)) begin
+            candidate.period_phase = 0;
+            reached = 1;
+          end
+        end
+        due.push_back(reached);
+        any |= reached;
+      end
+      if (any) begin
+        int id = request(WORK_DECAY, shift);
+        foreach (open_work[n])
+          if (open_work[n].id == id)
+            open_work[n].periodic = 1;
+        set_window(id, boundary, boundary);
+        foreach (candidates[n])
+          if (!due[n])
+            candidates[n].applied[id] = -1;
+      end
     endfunction
 
     // Commits the waiting spectra below the given boundary; returns 0 when no order of work fits
     function bit commit(int upto);
       while (boundary < upto && waiting.size() > 0) begin
         row_list rows = waiting.pop_front();
+        int shift = waiting_shift.pop_front();
         expand();
         prune_late();
         if (candidates.size() == 0) begin
@@ -656,6 +801,7 @@
         foreach (candidates[n])
           candidates[n].image.draw_rows(rows);
         boundary++;
+        count_period(shift);
         retire();
       end
       return 1;
