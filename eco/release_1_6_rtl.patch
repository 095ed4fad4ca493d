Release 1.6 RTL: the lane is built with 16 multiply-accumulators per engine,
and CAPS reads 16.

--- a/rtl/segura_tq.sv
+++ b/rtl/segura_tq.sv
@@ -1,6 +1,6 @@
 // Segura-TQ lane, one hard macro of the encoder's transform-split search column
 module segura_tq #(
-  parameter int MACS_PER_ENGINE = 8
+  parameter int MACS_PER_ENGINE = 16
 ) (
   // clocks, reset and test
   input  logic        core_clk,
