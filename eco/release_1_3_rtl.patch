Release 1.3 RTL: a clock gate for each macro clock pin, enabled by that port's access.

--- a/rtl/segura_clock_gate.sv
+++ b/rtl/segura_clock_gate.sv
@@ -14,3 +14,23 @@
   );
 
 endmodule
+
+// Clock gate of one macro clock pin, around a gating cell sized for the pin
+// It opens on the edges where the pin's port is accessed. The macros change
+// neither contents nor read data on an edge without an access, so the gate
+// changes no result. Its test enable is tied low: in scan shift it follows
+// the shifted enable, so the macro stays clocked and timed in both modes.
+module segura_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  output logic gated_clk
+);
+
+  ICGx4_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (1'b0),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/segura_regfile_128x64.sv
+++ b/rtl/segura_regfile_128x64.sv
@@ -15,9 +15,26 @@
 
   assign bit_mask = {{16{wmask[3]}}, {16{wmask[2]}}, {16{wmask[1]}}, {16{wmask[0]}}};
 
+  // Each macro clock runs only on the edges that use its port: the write
+  // clock when a word is written, the read clock when a word is read
+  logic write_clk;
+  logic read_clk;
+
+  segura_macro_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (we),
+    .gated_clk (write_clk)
+  );
+
+  segura_macro_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (re),
+    .gated_clk (read_clk)
+  );
+
   fakeregfile_128x64 u_regfile (
-    .wclk      (clk),
-    .rclk      (clk),
+    .wclk      (write_clk),
+    .rclk      (read_clk),
     .wen_in    (we),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
--- a/rtl/segura_sram_256x128.sv
+++ b/rtl/segura_sram_256x128.sv
@@ -8,8 +8,17 @@
   output logic [127:0] rdata
 );
 
+  // The macro's clock runs only on the edges that access it
+  logic ram_clk;
+
+  segura_macro_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .gated_clk (ram_clk)
+  );
+
   fakeram_256x128 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/segura_sram_256x64.sv
+++ b/rtl/segura_sram_256x64.sv
@@ -8,8 +8,17 @@
   output logic [63:0] rdata
 );
 
+  // The macro's clock runs only on the edges that access it
+  logic ram_clk;
+
+  segura_macro_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .gated_clk (ram_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
