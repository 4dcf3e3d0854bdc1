--- x/rtl/control_registers.v
+++ x/rtl/control_registers.v
@@ -47,6 +47,7 @@
     input  wire                 synced,
     input  wire                 trigger_event,
     input  wire [7:0]           trigger_bin,
+    input  wire                 trigger_raise,
 
     // MEMORY BIST
     input  wire                 bist_active,
@@ -56,7 +57,7 @@
 
     localparam [1:0] DEPTH_CODE = (BANK_ROWS == 16) ? 2'd1 : 2'd0;
     localparam [5:0] BANK_COUNT = NUM_BANKS[5:0];
-    localparam [7:0] REVISION = 8'h02;   // of the specification; 8'h01 in release 1.0
+    localparam [7:0] REVISION = 8'h03;   // of the specification; the base stays at 8'h02
 
     // One row per dB at 8 rows a bank and two at 16, in 8.8 fixed point, so
     // that from reset both depths span 108 dB down to 4 or 5 dB.
@@ -75,12 +76,18 @@
     wire period_write = register_write & (access_address == 12'h007);
     wire bist_inject_write = register_write & (access_address == 12'h00D);
 
+    // SINGLE-SHOT CLEAR
+    // The compare stage's raise disarms the trigger at its own edge, four
+    // registers ahead of trig_hit, and opens the register file's gate for it.
+    reg  single_shot;
+    wire single_shot_clear = single_shot & trigger_raise;
+
     // CLOCK GATE
     wire register_clk;
 
     clock_gate u_clock_gate (
         .clk         (clk),
-        .enable      (~reset_n | access_request | mask_done),
+        .enable      (~reset_n | access_request | mask_done | single_shot_clear),
         .test_enable (scan_en),
         .gated_clk   (register_clk)
     );
@@ -93,12 +100,16 @@
     always @(posedge register_clk or negedge reset_n) begin
         if (!reset_n) begin
             trigger_enable <= 1'b0;
+            single_shot <= 1'b0;
             decay_shift <= 4'd4;
             bist_inject_enable <= 1'b0;
             bist_inject_select <= 4'd0;
         end else begin
             if (control_write) begin
                 trigger_enable <= access_write_data[0];
+                single_shot <= access_write_data[1];
+            end else if (single_shot_clear) begin
+                trigger_enable <= 1'b0;
             end
             if (decay_shift_write) begin
                 decay_shift <= access_write_data[3:0];
@@ -282,7 +293,7 @@
         read_value = 32'd0;
         case (access_address)
             12'h000: read_value = {16'h4445, DEPTH_CODE, BANK_COUNT, REVISION};
-            12'h001: read_value[0] = trigger_enable;
+            12'h001: read_value[1:0] = {single_shot, trigger_enable};
             12'h003: read_value[3:0] = {synced, bist_busy, readout_busy, decay_busy};
             12'h004: read_value[15:0] = ref_level;
             12'h005: read_value[15:0] = row_scale;
--- x/rtl/density_engine.v
+++ x/rtl/density_engine.v
@@ -131,6 +131,7 @@
     wire        trigger_enable;
     wire        trigger_event;
     wire [7:0]  trigger_bin;
+    wire        trigger_raise;
     wire        mask_request;
     wire        mask_write;
     wire [7:0]  mask_address;
@@ -158,6 +159,7 @@
         .trig_bin          (trig_bin),
         .trigger_event     (trigger_event),
         .trigger_bin       (trigger_bin),
+        .trigger_raise     (trigger_raise),
         .mask_request      (mask_request),
         .mask_write        (mask_write),
         .mask_address      (mask_address),
@@ -461,6 +463,7 @@
         .synced             (synced),
         .trigger_event      (trigger_event),
         .trigger_bin        (trigger_bin),
+        .trigger_raise      (trigger_raise),
         .bist_active        (bist_active),
         .bist_done          (bist_done),
         .bist_fail          (bist_fail)
--- x/rtl/mask_trigger.v
+++ x/rtl/mask_trigger.v
@@ -18,6 +18,7 @@
     output reg  [7:0]  trig_bin,
     output wire        trigger_event,
     output wire [7:0]  trigger_bin,
+    output wire        trigger_raise,
 
     // REGISTER ACCESS TO THE MASK
     input  wire        mask_request,
@@ -221,6 +222,7 @@
         end
     end
 
+    assign trigger_raise = raise;
     assign trigger_event = trig_hit;
     assign trigger_bin = trig_bin;
 
