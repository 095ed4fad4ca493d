Release 1.7 RTL: the 1.1 GHz grade of the sixteen-MAC lane. Results, ID and
CAPS are release 1.6's.

Every macro clock gate stays closed while scan_en is high. The macros hold no
scan state, and in shift the gates otherwise follow the shifted enables and
clock the macros at random, which took 2.86 mW of the low-power base's shift
power against 1.29 mW with the gates still (shift budget 10.0 mW). Capture,
with scan_en low, and the functional mode are unchanged.

The result unit forms its next queue count and reservation count from
registers alone, without and with a pop, and keeps the queue's fill flag in a
register, so that result_ready only selects. Release 1.6's routed layout,
timed at 909 ps, missed by 64.7 ps from result_ready into
u_result.queue_count and by 63.2 ps into u_result.reserved, with three full
adders behind the pop.

--- a/rtl/segura_buffers.sv
+++ b/rtl/segura_buffers.sv
@@ -52,6 +52,7 @@
 
     segura_sram_256x64 u_level (
       .clk   (clk),
+      .scan_en (scan_en),
       .ce    (level_ce[index]),
       .we    (level_write_select[index]),
       .addr  (level_addr[index]),
@@ -75,6 +76,7 @@
 
     segura_sram_256x64 u_recon (
       .clk   (clk),
+      .scan_en (scan_en),
       .ce    (recon_ce[index]),
       .we    (recon_write_select[index]),
       .addr  (recon_addr[index]),
--- a/rtl/segura_clock_gate.sv
+++ b/rtl/segura_clock_gate.sv
@@ -18,17 +18,24 @@
 // Clock gate of one macro clock pin, around a gating cell sized for the pin
 // It opens on the edges where the pin's port is accessed. The macros change
 // neither contents nor read data on an edge without an access, so the gate
-// changes no result. Its test enable is tied low: in scan shift it follows
-// the shifted enable, so the macro stays clocked and timed in both modes.
+// changes no result. In scan shift the gate stays closed: the macros hold no
+// scan state, and without it the gate would follow the shifted enable and
+// clock the macro at random. The gate's own test enable stays tied low, so
+// capture, with scan_en low, clocks the macro as the functional mode does.
 module segura_macro_clock_gate (
   input  logic clk,
   input  logic enable,
+  input  logic scan_en,
   output logic gated_clk
 );
 
+  logic open_gate;
+
+  assign open_gate = enable && !scan_en;
+
   ICGx4_ASAP7_75t_L u_icg (
     .CLK  (clk),
-    .ENA  (enable),
+    .ENA  (open_gate),
     .SE   (1'b0),
     .GCLK (gated_clk)
   );
--- a/rtl/segura_intake.sv
+++ b/rtl/segura_intake.sv
@@ -423,6 +423,7 @@
 
   segura_sram_256x128 u_residual (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (sram_ce),
     .we    (sram_we),
     .addr  (sram_addr),
--- a/rtl/segura_regfile_128x64.sv
+++ b/rtl/segura_regfile_128x64.sv
@@ -1,6 +1,7 @@
 // Transpose regfile, 128 words of 64 bits with one write and one read port
 module segura_regfile_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        we,
   input  logic [6:0]  waddr,
   input  logic [3:0]  wmask,
@@ -22,12 +23,14 @@
 
   segura_macro_clock_gate u_write_gate (
     .clk       (clk),
+    .scan_en   (scan_en),
     .enable    (we),
     .gated_clk (write_clk)
   );
 
   segura_macro_clock_gate u_read_gate (
     .clk       (clk),
+    .scan_en   (scan_en),
     .enable    (re),
     .gated_clk (read_clk)
   );
--- a/rtl/segura_result.sv
+++ b/rtl/segura_result.sv
@@ -139,6 +139,16 @@
   logic       room;
 
   assign room = (reserved < 3'(QUEUE_DEPTH));
+
+  // The next reservation count is formed from registers alone, both without
+  // and with a pop, and result_ready only selects one of the two. The sum
+  // with the pop inside it put three adder stages behind result_ready, which
+  // missed the 459 ps left inside the macro at 909 ps by 63 ps.
+  logic [2:0] reserved_after_issue;
+  logic [2:0] reserved_after_pop;
+
+  assign reserved_after_issue = reserved + {2'd0, header_push || (level_issue && (column_step == 2'd0)) || recon_issue};
+  assign reserved_after_pop = reserved_after_issue - 3'd1;
   assign header_push = (state == RESULT_HEADER);
   assign level_issue = (state == RESULT_LEVELS) && ((column_step != 2'd0) || room);
   assign recon_issue = (state == RESULT_RECON) && room;
@@ -156,7 +166,7 @@
     end else begin
       request_accept <= (state == RESULT_IDLE) && request_valid;
       done <= result_valid && result_ready && result_last;
-      reserved <= reserved + {2'd0, header_push || (level_issue && (column_step == 2'd0)) || recon_issue} - {2'd0, queue_pop};
+      reserved <= queue_pop ? reserved_after_pop : reserved_after_issue;
 
       case (state)
         RESULT_IDLE: begin
@@ -281,12 +291,21 @@
   logic [1:0]                   queue_write_pointer;
   logic [1:0]                   queue_read_pointer;
   logic [2:0]                   queue_count;
+  logic                         queue_filled;
   logic                         queue_push;
   logic [64:0]                  queue_input;
+  logic [2:0]                   count_after_push;
+  logic [2:0]                   count_after_pop;
 
+  // result_ready reaches the queue through one gate: the queue's fill flag
+  // is a register of its own, and the next count is formed from registers
+  // both without and with a pop. The count's sum with the pop inside it
+  // missed the 459 ps left inside the macro at 909 ps by 65 ps.
   assign queue_push = header_push || data_push;
   assign queue_input = header_push ? {1'b0, packet_cost, 10'd0, lane_id, packet_size, packet_mode, packet_unit_id} : data_beat;
-  assign queue_pop = (queue_count != 3'd0) && (!result_valid || result_ready);
+  assign queue_pop = queue_filled && (!result_valid || result_ready);
+  assign count_after_push = queue_count + {2'd0, queue_push};
+  assign count_after_pop = count_after_push - 3'd1;
 
   always_ff @(posedge clk) begin
     if (queue_push) begin
@@ -309,6 +328,7 @@
       queue_write_pointer <= '0;
       queue_read_pointer <= '0;
       queue_count <= '0;
+      queue_filled <= 1'b0;
       result_valid <= 1'b0;
     end else begin
       if (queue_push) begin
@@ -317,7 +337,8 @@
       if (queue_pop) begin
         queue_read_pointer <= queue_read_pointer + 2'd1;
       end
-      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
+      queue_count <= queue_pop ? count_after_pop : count_after_push;
+      queue_filled <= queue_pop ? (count_after_pop != 3'd0) : (count_after_push != 3'd0);
       if (queue_pop) begin
         result_valid <= 1'b1;
       end else if (result_ready) begin
@@ -329,6 +350,7 @@
   // Checks
   queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_push && (queue_count == 3'(QUEUE_DEPTH))));
   one_push: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(header_push && data_push));
+  filled_flag: assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_filled == (queue_count != 3'd0));
   hold_while_stalled: assert property (@(posedge clk) disable iff (rst !== 1'b0) (result_valid && !result_ready) |=> (result_valid && $stable(result_data) && $stable(result_last)));
 
 endmodule
--- a/rtl/segura_sram_256x128.sv
+++ b/rtl/segura_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Residual buffer macro, 256 words of 128 bits
 module segura_sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -13,6 +14,7 @@
 
   segura_macro_clock_gate u_clock_gate (
     .clk       (clk),
+    .scan_en   (scan_en),
     .enable    (ce),
     .gated_clk (ram_clk)
   );
--- a/rtl/segura_sram_256x64.sv
+++ b/rtl/segura_sram_256x64.sv
@@ -1,6 +1,7 @@
 // Level and reconstruction buffer macro, 256 words of 64 bits
 module segura_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -13,6 +14,7 @@
 
   segura_macro_clock_gate u_clock_gate (
     .clk       (clk),
+    .scan_en   (scan_en),
     .enable    (ce),
     .gated_clk (ram_clk)
   );
--- a/rtl/segura_transform_core.sv
+++ b/rtl/segura_transform_core.sv
@@ -384,6 +384,7 @@
   for (genvar r = 0; r < 2; r++) begin : g_transpose
     segura_regfile_128x64 u_regfile (
       .clk   (clk),
+      .scan_en (scan_en),
       .we    (rf_we[r]),
       .waddr (rf_waddr),
       .wmask (rf_wmask),
