--- x/model/density_model.sv
+++ x/model/density_model.sv
@@ -20,6 +20,7 @@
   localparam int SRAMS = NUM_BANKS + 1;
   localparam int MAX_COUNT = 65535;
   localparam int TRIGGER_LATENCY = 11;
+  localparam int RAISE_LATENCY = 8;                // accepting edge to the compare stage's raise
 
   // REGISTER ADDRESSES
   localparam bit [11:0] ADDR_ID             = 12'h000;
@@ -38,14 +39,18 @@
   localparam bit [11:0] ADDR_BIST_INJECT    = 12'h00D;
   localparam bit [11:0] ADDR_MASK           = 12'h100;
 
-  // Revision 2 of the specification; release 1.0 reads 8'h01
+  // Revision 3 of the specification in the derivative, 2 in the base; release 1.0 reads 8'h01
+  localparam bit [7:0]  REVISION = BANK_ROWS == 16 ? 8'h03 : 8'h02;
   localparam bit [1:0]  DEPTH_CODE = BANK_ROWS == 16 ? 2'd1 : 2'd0;
-  localparam bit [31:0] ID_VALUE = {16'h4445, DEPTH_CODE, 6'(NUM_BANKS), 8'h02};
+  localparam bit [31:0] ID_VALUE = {16'h4445, DEPTH_CODE, 6'(NUM_BANKS), REVISION};
   localparam bit [15:0] REF_LEVEL_RESET = 16'h6C00;
   localparam bit [15:0] ROW_SCALE_RESET = BANK_ROWS == 16 ? 16'h0200 : 16'h0100;
   localparam bit [3:0]  DECAY_SHIFT_RESET = 4'd4;
 
-  // COMMAND AND STATUS BITS
+  // CONTROL, COMMAND AND STATUS BITS
+  localparam bit [31:0] CONTROL_TRIGGER_ENABLE = 32'h1;
+  localparam bit [31:0] CONTROL_SINGLE_SHOT    = 32'h2;
+  localparam bit [31:0] CONTROL_BITS = REVISION >= 3 ? 32'h3 : 32'h1;
   localparam bit [31:0] COMMAND_DECAY   = 32'h1;
   localparam bit [31:0] COMMAND_READOUT = 32'h2;
   localparam bit [31:0] COMMAND_BIST    = 32'h4;
@@ -296,7 +301,7 @@
 
     static function bit [31:0] writable_bits(bit [11:0] address);
       case (address)
-        ADDR_CONTROL:      return 32'h1;
+        ADDR_CONTROL:      return CONTROL_BITS;
         ADDR_REF_LEVEL:    return 32'hFFFF;
         ADDR_ROW_SCALE:    return 32'hFFFF;
         ADDR_DECAY_SHIFT:  return 32'hF;
@@ -334,7 +339,7 @@
     // Returns the COMMAND request bits, which the caller turns into work
     function bit [31:0] write(bit [11:0] address, bit [31:0] data);
       case (address)
-        ADDR_CONTROL:      control = data & 32'h1;
+        ADDR_CONTROL:      control = data & CONTROL_BITS;
         ADDR_REF_LEVEL:    ref_level = data[15:0];
         ADDR_ROW_SCALE:    row_scale = data[15:0];
         ADDR_DECAY_SHIFT:  decay_shift = data[3:0];
@@ -383,6 +388,26 @@
       last_trigger = bin[7:0];
     endfunction
 
+    // The compare stage's raise clears trigger_enable at its own edge in single-shot mode
+    function void raise();
+      if ((control & CONTROL_SINGLE_SHOT) != 0)
+        control &= ~CONTROL_TRIGGER_ENABLE;
+    endfunction
+
+    // CONTROL at one clk edge, with the first violation of a spectrum at the compare stage
+    // and a CONTROL access performed there, either of them optional. The compare and a read
+    // take the values from before the edge, and a write wins over the clear.
+    function bit [31:0] control_edge(bit first_violation, bit access, bit write, bit [31:0] data,
+                                     output bit raised);
+      bit [31:0] previous = control;
+      raised = first_violation && (previous & CONTROL_TRIGGER_ENABLE) != 0;
+      if (raised)
+        raise();
+      if (access && write)
+        void'(this.write(ADDR_CONTROL, data));
+      return previous;
+    endfunction
+
     function void bist_end(bit [31:0] fail_flags);
       bist_status = BIST_DONE | (fail_flags & ((32'd1 << SRAMS) - 1));
     endfunction
