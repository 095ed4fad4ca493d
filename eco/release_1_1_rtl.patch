diff -u a/rtl/segura_registers.sv b/rtl/segura_registers.sv
--- a/rtl/segura_registers.sv
+++ b/rtl/segura_registers.sv
@@ -45,7 +45,7 @@
   localparam logic [9:0] ADDR_DROPPED      = 10'h013;
   localparam logic [9:0] ADDR_CAPS         = 10'h014;
 
-  localparam logic [31:0] ID_VALUE = 32'h5E67_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5E67_0002;
   localparam logic [4:0]  CAPS_VALUE = 5'(MACS_PER_ENGINE);
 
   // Rate table reset, RT[0] in the lowest byte
diff -u a/rtl/segura_result.sv b/rtl/segura_result.sv
--- a/rtl/segura_result.sv
+++ b/rtl/segura_result.sv
@@ -13,6 +13,7 @@
   input  logic [1:0]  request_mode,
   input  logic        request_size,
   input  logic [31:0] request_cost,
+  input  logic [2:0]  lane_id,
   input  logic [1:0]  request_level_index,
   input  logic        request_recon_index,
   output logic        done,
@@ -49,7 +50,9 @@
 
   result_state_t state;
 
-  // Packet fields, copied on accept because the unit's half is freed right after
+  // Packet fields, copied on accept because the unit's half is freed right after.
+  // The lane id is not among them: the header takes CONFIG.lane_id as it is in
+  // the cycle that the header beat enters the queue.
   logic [15:0] packet_unit_id;
   logic [1:0]  packet_mode;
   logic        packet_size;
@@ -282,7 +285,7 @@
   logic [64:0]                  queue_input;
 
   assign queue_push = header_push || data_push;
-  assign queue_input = header_push ? {1'b0, packet_cost, 13'd0, packet_size, packet_mode, packet_unit_id} : data_beat;
+  assign queue_input = header_push ? {1'b0, packet_cost, 10'd0, lane_id, packet_size, packet_mode, packet_unit_id} : data_beat;
   assign queue_pop = (queue_count != 3'd0) && (!result_valid || result_ready);
 
   always_ff @(posedge clk) begin
diff -u a/rtl/segura_tq.sv b/rtl/segura_tq.sv
--- a/rtl/segura_tq.sv
+++ b/rtl/segura_tq.sv
@@ -522,6 +522,7 @@
     .request_mode        (request_mode),
     .request_size        (request_size),
     .request_cost        (request_cost),
+    .lane_id             (cfg_lane_id),
     .request_level_index (request_level_index),
     .request_recon_index (request_recon_index),
     .done                (result_done),
