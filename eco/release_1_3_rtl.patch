Release 1.3 RTL: a clock gate for each macro clock pin, enabled by that port's access, and
clock gates on the register banks that load seldom: the row buffer slots and output FIFOs of
both engines, the forward sample buffer, the quantizer and cost queues, each half's copy of
the configuration and the residual, level and reconstruction data registers.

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
--- a/rtl/segura_buffers.sv
+++ b/rtl/segura_buffers.sv
@@ -2,6 +2,7 @@
 module segura_buffers (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
 
   // level write, from the quantizer
   input  logic [1:0]  level_write_index,
@@ -111,12 +112,47 @@
     level_a_source <= level_read_a_index;
     level_b_source <= level_read_b_index;
     recon_source <= recon_read_index;
+  end
+
+  // Each data register is clocked only when its read returns
+  logic level_a_clk;
+  logic level_b_clk;
+  logic recon_clk;
+
+  segura_clock_gate u_level_a_gate (
+    .clk         (clk),
+    .enable      (level_a_returning),
+    .test_enable (scan_en),
+    .gated_clk   (level_a_clk)
+  );
+
+  segura_clock_gate u_level_b_gate (
+    .clk         (clk),
+    .enable      (level_b_returning),
+    .test_enable (scan_en),
+    .gated_clk   (level_b_clk)
+  );
+
+  segura_clock_gate u_recon_gate (
+    .clk         (clk),
+    .enable      (recon_returning),
+    .test_enable (scan_en),
+    .gated_clk   (recon_clk)
+  );
+
+  always_ff @(posedge level_a_clk) begin
     if (level_a_returning) begin
       level_read_a_data <= level_a_rdata;
     end
+  end
+
+  always_ff @(posedge level_b_clk) begin
     if (level_b_returning) begin
       level_read_b_data <= level_b_rdata;
     end
+  end
+
+  always_ff @(posedge recon_clk) begin
     if (recon_returning) begin
       recon_read_data <= recon_rdata[recon_source];
     end
--- a/rtl/segura_cost.sv
+++ b/rtl/segura_cost.sv
@@ -6,6 +6,7 @@
 module segura_cost (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   // strip job from the sequencer, held until the candidate is decided
   input  logic         strip_start,
@@ -158,7 +159,17 @@
 
   assign queue_head = queue_data[queue_read_pointer];
 
-  always_ff @(posedge clk) begin
+  // The entries are clocked only when a residual word arrives
+  logic queue_clk;
+
+  segura_clock_gate u_queue_gate (
+    .clk         (clk),
+    .enable      (residual_valid),
+    .test_enable (scan_en),
+    .gated_clk   (queue_clk)
+  );
+
+  always_ff @(posedge queue_clk) begin
     if (residual_valid) begin
       queue_data[queue_write_pointer] <= residual_data;
     end
--- a/rtl/segura_forward_engine.sv
+++ b/rtl/segura_forward_engine.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   // command
   input  logic         start,
@@ -189,7 +190,17 @@
     assign core_data[16*j +: 16] = {{5{sample[10]}}, sample};
   end
 
-  always_ff @(posedge clk) begin
+  // The buffer is clocked only when residual data returns
+  logic sample_clk;
+
+  segura_clock_gate u_sample_gate (
+    .clk         (clk),
+    .enable      (rd_valid),
+    .test_enable (scan_en),
+    .gated_clk   (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk) begin
     if (rd_valid) begin
       if (bypass) begin
         if (wide) begin
@@ -227,6 +238,7 @@
   ) u_core (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .start     (accept),
     .inverse   (1'b0),
     .p1_type   (row_kernel),
--- a/rtl/segura_intake.sv
+++ b/rtl/segura_intake.sv
@@ -6,6 +6,7 @@
 module segura_intake (
   input  logic              clk,
   input  logic              rst,
+  input  logic              scan_en,
 
   // feed bus
   input  logic [63:0]       feed_in_data,
@@ -305,15 +306,34 @@
   end
 
   // The configuration copies are pure data behind ctx_ready and carry no reset.
-  always_ff @(posedge clk) begin
-    for (int half = 0; half < 2; half++) begin
+  // Each half's copy is clocked only when a header loads it.
+  for (genvar half = 0; half < 2; half++) begin : g_context
+    logic         copy_clk;
+    logic [8:0]   quant_offset;
+    logic [7:0]   escape;
+    logic [31:0]  cbf;
+    logic [127:0] rate_table;
+
+    segura_clock_gate u_copy_gate (
+      .clk         (clk),
+      .enable      (ctx_load[half]),
+      .test_enable (scan_en),
+      .gated_clk   (copy_clk)
+    );
+
+    always_ff @(posedge copy_clk) begin
       if (ctx_load[half]) begin
-        ctx_quant_offset[half] <= cfg_quant_offset;
-        ctx_escape[half] <= cfg_escape;
-        ctx_cbf[half] <= cfg_cbf;
-        ctx_rate_table[half] <= cfg_rate_table;
+        quant_offset <= cfg_quant_offset;
+        escape <= cfg_escape;
+        cbf <= cfg_cbf;
+        rate_table <= cfg_rate_table;
       end
     end
+
+    assign ctx_quant_offset[half] = quant_offset;
+    assign ctx_escape[half] = escape;
+    assign ctx_cbf[half] = cbf;
+    assign ctx_rate_table[half] = rate_table;
   end
 
   // Residual port arbitration
@@ -360,16 +380,43 @@
     end else if (rd_gnt[0]) begin
       sram_addr <= rd_addr[0];
     end
+  end
+
+  // The residual data registers are clocked only when they load
+  logic write_data_enable;
+  logic write_data_clk;
+  logic read_data_enable;
+  logic read_data_clk;
+
+  assign write_data_enable = write_low || write_now;
+  assign read_data_enable = |read_returning;
+
+  segura_clock_gate u_write_data_gate (
+    .clk         (clk),
+    .enable      (write_data_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_data_clk)
+  );
+
+  segura_clock_gate u_read_data_gate (
+    .clk         (clk),
+    .enable      (read_data_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_data_clk)
+  );
 
-    // Low 64 bits take the earlier beat of the pair
+  // Low 64 bits take the earlier beat of the pair
+  always_ff @(posedge write_data_clk) begin
     if (write_low) begin
       sram_wdata[63:0] <= beat_samples;
     end
     if (write_now) begin
       sram_wdata[127:64] <= beat_samples;
     end
+  end
 
-    if (|read_returning) begin
+  always_ff @(posedge read_data_clk) begin
+    if (read_data_enable) begin
       rd_data <= sram_rdata;
     end
   end
--- a/rtl/segura_inverse_engine.sv
+++ b/rtl/segura_inverse_engine.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
 
   // command
   input  logic        start,
@@ -75,6 +76,7 @@
   ) u_core (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .start     (start),
     .inverse   (1'b1),
     .p1_type   (column_kernel),
--- a/rtl/segura_quantizer.sv
+++ b/rtl/segura_quantizer.sv
@@ -6,6 +6,7 @@
 module segura_quantizer (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
 
   // forward job
   input  logic        forward_start,
@@ -642,6 +643,19 @@
     if (clip_valid && !clip_high) begin
       clip_held <= clip_value;
     end
+  end
+
+  // The entries are clocked only on a push
+  logic queue_clk;
+
+  segura_clock_gate u_queue_gate (
+    .clk         (clk),
+    .enable      (queue_push),
+    .test_enable (scan_en),
+    .gated_clk   (queue_clk)
+  );
+
+  always_ff @(posedge queue_clk) begin
     if (queue_push) begin
       queue_data[queue_write_pointer] <= {clip_value, clip_held};
     end
--- a/rtl/segura_tq.sv
+++ b/rtl/segura_tq.sv
@@ -200,6 +200,7 @@
   segura_intake u_intake (
     .clk              (core_clk),
     .rst              (rst),
+    .scan_en          (scan_en),
     .feed_in_data     (feed_in_data),
     .feed_in_valid    (feed_in_valid),
     .feed_in_last     (feed_in_last),
@@ -350,6 +351,7 @@
   ) u_forward_engine (
     .clk       (forward_clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .start     (forward_start),
     .half      (forward_half),
     .size_log2 ({2'b10, forward_size}),
@@ -390,6 +392,7 @@
   segura_quantizer u_quantizer (
     .clk                  (quantizer_clk),
     .rst                  (rst),
+    .scan_en              (scan_en),
     .forward_start        (forward_start),
     .forward_size         (forward_size),
     .forward_mode         (forward_mode),
@@ -441,6 +444,7 @@
   ) u_inverse_engine (
     .clk       (inverse_clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .start     (inverse_start),
     .size_log2 ({2'b10, inverse_size}),
     .mode      (inverse_mode),
@@ -467,6 +471,7 @@
   segura_cost u_cost (
     .clk                (cost_clk),
     .rst                (rst),
+    .scan_en            (scan_en),
     .strip_start        (inverse_start),
     .job_half           (inverse_half),
     .job_size           (inverse_size),
@@ -547,6 +552,7 @@
   segura_buffers u_buffers (
     .clk                 (core_clk),
     .rst                 (rst),
+    .scan_en             (scan_en),
     .level_write_index   (level_write_index),
     .level_write_enable  (level_write_enable),
     .level_write_addr    (level_write_addr),
--- a/rtl/segura_transform_core.sv
+++ b/rtl/segura_transform_core.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
 
   // command
   input  logic        start,
@@ -259,10 +260,30 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (load) begin
-      row_buffer[load_slot][load_word] <= in_data;
+  // Each slot is clocked only while the loader can write it. The gate opens
+  // on in_ready, which comes from registers, so its enable path stays short,
+  // and the write still waits for load.
+  for (genvar s = 0; s < 2; s++) begin : g_row_slot
+    logic        slot_enable;
+    logic        slot_clk;
+    logic [63:0] words [8];
+
+    assign slot_enable = in_ready && (load_slot == 1'(s));
+
+    segura_clock_gate u_slot_gate (
+      .clk         (clk),
+      .enable      (slot_enable),
+      .test_enable (scan_en),
+      .gated_clk   (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      if (load && (load_slot == 1'(s))) begin
+        words[load_word] <= in_data;
+      end
     end
+
+    assign row_buffer[s] = words;
   end
 
   // Issue counters
@@ -624,7 +645,17 @@
   assign out_data = fifo[fifo_read];
   assign pop = out_valid && out_ready;
 
-  always_ff @(posedge clk) begin
+  // The entries are clocked only on a push
+  logic fifo_clk;
+
+  segura_clock_gate u_fifo_gate (
+    .clk         (clk),
+    .enable      (push),
+    .test_enable (scan_en),
+    .gated_clk   (fifo_clk)
+  );
+
+  always_ff @(posedge fifo_clk) begin
     if (push) begin
       fifo[fifo_write] <= push_data;
     end
