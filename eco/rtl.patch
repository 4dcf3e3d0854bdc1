Revision 2 of the specification: the rtl change of release 1.1, applied by make to a copy in the build folder.

diff -ru a/rtl/control_registers.v b/rtl/control_registers.v
--- x/rtl/control_registers.v
+++ x/rtl/control_registers.v
@@ -54,6 +54,7 @@
 );
 
     localparam [7:0] BANK_COUNT = NUM_BANKS[7:0];
+    localparam [7:0] REVISION = 8'h02;   // of the specification; 8'h01 in release 1.0
 
     // ADDRESS DECODE
     wire mask_access = (access_address[11:8] == 4'h1);
@@ -149,7 +150,9 @@
 
     // COMMANDS
     // The frame scheduler counts the spectra of the periodic decay itself and
-    // restarts its count on the DECAY_PERIOD write pulse.
+    // restarts its count on the DECAY_PERIOD write pulse. In revision 2 the
+    // clear of the counters restarts it too, through the same pulse, which
+    // keeps its revision 1 name.
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             decay_request <= 1'b0;
@@ -158,7 +161,7 @@
             decay_period_write <= 1'b0;
         end else begin
             decay_request <= command_write & access_write_data[0];
-            decay_period_write <= period_write;
+            decay_period_write <= period_write | clear_counters;
             readout_request <= command_write & access_write_data[1];
             bist_request <= command_write & access_write_data[2];
         end
@@ -197,7 +200,7 @@
     always @(*) begin
         read_value = 32'd0;
         case (access_address)
-            12'h000: read_value = {16'h4445, BANK_COUNT, 8'h01};
+            12'h000: read_value = {16'h4445, BANK_COUNT, REVISION};
             12'h001: read_value[0] = trigger_enable;
             12'h003: read_value[3:0] = {synced, bist_busy, readout_busy, decay_busy};
             12'h004: read_value[15:0] = ref_level;
