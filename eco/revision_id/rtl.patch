--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -8,8 +8,11 @@
 // and switches banks when a new_state vertex waits, a commit is pending and the
 // units from the cache to the viewport are empty. sts_idle is low while a beat
 // or part of a vertex is in the input, any unit holds work, or an AXI access
-// is in progress.
-module control (
+// is in progress. ID gives the lane count in bits 15:8 and the revision in
+// bits 7:0.
+module control #(
+  parameter int LANES = 2
+) (
   input  logic         clk,
   input  logic         clk_axi,
   input  logic         rst_n,
@@ -66,7 +69,7 @@
   input  logic         test_en
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4745_0002;
+  localparam logic [31:0] ID_VALUE = {16'h4745, 8'(LANES), 8'h03};
 
   // word addresses (byte address bits 11:2)
   localparam logic [9:0] WORD_ID = 10'h000;
--- a/rtl/geometry_engine.sv
+++ b/rtl/geometry_engine.sv
@@ -201,7 +201,9 @@
   );
 
   // units
-  control u_ctrl (
+  control #(
+    .LANES (LANES)
+  ) u_ctrl (
     .clk          (clk),
     .clk_axi      (clk_axi),
     .rst_n        (rst_n),
