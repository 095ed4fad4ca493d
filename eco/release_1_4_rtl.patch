Release 1.4 RTL: a write of any value clears MALFORMED or DROPPED, the clear winning over an
event on the same edge, and ID reads 0x5E67_0003.

--- a/rtl/segura_registers.sv
+++ b/rtl/segura_registers.sv
@@ -45,7 +45,7 @@
   localparam logic [9:0] ADDR_DROPPED      = 10'h013;
   localparam logic [9:0] ADDR_CAPS         = 10'h014;
 
-  localparam logic [31:0] ID_VALUE = 32'h5E67_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5E67_0003;
   localparam logic [4:0]  CAPS_VALUE = 5'(MACS_PER_ENGINE);
 
   // Rate table reset, RT[0] in the lowest byte
@@ -55,9 +55,15 @@
   logic [15:0] malformed_count;
   logic [15:0] dropped_count;
   logic        write_strobe;
+  logic        clear_malformed;
+  logic        clear_dropped;
 
   assign write_strobe = reg_valid && reg_write;
 
+  // A write of any value clears MALFORMED or DROPPED
+  assign clear_malformed = write_strobe && (reg_addr == ADDR_MALFORMED);
+  assign clear_dropped = write_strobe && (reg_addr == ADDR_DROPPED);
+
   // Configuration registers
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -86,21 +92,28 @@
   end
 
   // Event counters
+  // A clear on the same edge as an event wins, so the counter reads 0.
   always_ff @(posedge clk) begin
     if (rst) begin
       units_done <= '0;
+    end else if (units_done_inc) begin
+      units_done <= units_done + 32'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || clear_malformed) begin
       malformed_count <= '0;
+    end else if (malformed_inc && (malformed_count != 16'hFFFF)) begin
+      malformed_count <= malformed_count + 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || clear_dropped) begin
       dropped_count <= '0;
-    end else begin
-      if (units_done_inc) begin
-        units_done <= units_done + 32'd1;
-      end
-      if (malformed_inc && (malformed_count != 16'hFFFF)) begin
-        malformed_count <= malformed_count + 16'd1;
-      end
-      if (dropped_inc && (dropped_count != 16'hFFFF)) begin
-        dropped_count <= dropped_count + 16'd1;
-      end
+    end else if (dropped_inc && (dropped_count != 16'hFFFF)) begin
+      dropped_count <= dropped_count + 16'd1;
     end
   end
 
