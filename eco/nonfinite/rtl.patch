diff --git a/rtl/clipper.sv b/rtl/clipper.sv
--- a/rtl/clipper.sv
+++ b/rtl/clipper.sv
@@ -34,7 +34,8 @@ module clipper #(
   input  logic                vp_ready,
   output logic [226:0]        vp_vertex,
   output logic                busy,
-  output logic                empty
+  output logic                empty,
+  output logic                nonfinite_reject
 );
 
   localparam logic [31:0] PLUS_ONE = 32'h3f80_0000;
@@ -203,6 +204,10 @@ module clipper #(
   assign hold_to_emitter = load_state == LOAD_HOLD && emitter_free && (reject ? load_draw_end : code_or == 8'd0);
   assign hold_to_clip = load_state == LOAD_HOLD && !reject && code_or != 8'd0 && emitter_free && !out_pending;
 
+  // A triangle leaves the loader in exactly one cycle, and the unit's gate is
+  // open in it, so this is a single-cycle pulse on the core clock.
+  assign nonfinite_reject = code_not_finite & (hold_drop | hold_to_emitter);
+
   // No entry is taken in a cycle with tri_done high, so that the pulse always
   // belongs to the entry taken before.
   assign tri_ready = clip_state == CLIP_IDLE && !clip_done && !hold_to_clip && !tri_done &&
diff --git a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -50,6 +50,7 @@ module control (
   input  logic [31:0]  store_rdata,
 
   input  logic         marker_sent,
+  input  logic         nonfinite_reject,
   input  logic         cache_empty,
   input  logic         cache_busy,
   input  logic         tnl_empty,
@@ -62,7 +63,7 @@ module control (
   input  logic         test_en
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4745_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4745_0002;
 
   // word addresses (byte address bits 11:2)
   localparam logic [9:0] WORD_ID = 10'h000;
@@ -71,6 +72,7 @@ module control (
   localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
   localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
   localparam logic [9:0] WORD_DRAW_COUNT = 10'h005;
+  localparam logic [9:0] WORD_NONFINITE_COUNT = 10'h006;
   localparam logic [9:0] WORD_LIGHTS = 10'h010;
   localparam logic [9:0] WORD_PLANES = 10'h011;
   localparam logic [9:0] WORD_VP_FIRST = 10'h012;
@@ -117,7 +119,7 @@ module control (
   logic        rvalid_q;
   logic [1:0]  rresp_q;
   logic [31:0] rdata_q;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic        sts_idle_q;
   logic        sts_irq_q;
 
@@ -133,7 +135,7 @@ module control (
   logic        core_ack;
   logic        core_error;
   logic [31:0] core_rdata;
-  logic [1:0]  irq_status;
+  logic [2:0]  irq_status;
   logic        core_idle;
 
   always_ff @(posedge clk_axi) begin
@@ -206,12 +208,12 @@ module control (
             rdata_q <= '0;
           end else if (request_word == WORD_IRQ_ENABLE) begin
             if (request_we & request_wstrb[0])
-              irq_enable <= request_wdata[1:0];
+              irq_enable <= request_wdata[2:0];
             bvalid_q <= request_we;
             bresp_q <= RESP_OKAY;
             rvalid_q <= ~request_we;
             rresp_q <= RESP_OKAY;
-            rdata_q <= {30'd0, irq_enable};
+            rdata_q <= {29'd0, irq_enable};
           end else begin
             request <= 1'b1;
             axi_state <= AXI_CORE;
@@ -287,11 +289,13 @@ module control (
   logic        commit_pending;
   logic        bank;
   logic [31:0] draw_count;
+  logic [15:0] nonfinite_count;
   logic        awake;
 
   // The marker pulse crosses the block from the output FIFO, so it is
   // registered before it counts.
   logic        marker_q;
+  logic        nonfinite_q;
 
   // two banks of the per-draw registers
   logic [2:0]  bank_lights [2];
@@ -310,8 +314,8 @@ module control (
   logic        switch_go;
   logic [31:0] register_rdata;
   logic [31:0] strobe_mask;
-  logic [1:0]  irq_clear;
-  logic [1:0]  irq_set;
+  logic [2:0]  irq_clear;
+  logic [2:0]  irq_set;
   logic        register_enable;
   logic        register_clk;
 
@@ -346,8 +350,9 @@ module control (
     case (request_word)
       WORD_ID: register_rdata = ID_VALUE;
       WORD_STATUS: register_rdata = {28'd0, state_wait, bank, commit_pending, core_idle};
-      WORD_IRQ_STATUS: register_rdata = {30'd0, irq_status};
+      WORD_IRQ_STATUS: register_rdata = {29'd0, irq_status};
       WORD_DRAW_COUNT: register_rdata = draw_count;
+      WORD_NONFINITE_COUNT: register_rdata = {16'd0, nonfinite_count};
       WORD_LIGHTS: register_rdata = {29'd0, bank_lights[idle_bank]};
       WORD_PLANES: register_rdata = {30'd0, bank_planes[idle_bank]};
       default: begin
@@ -361,8 +366,8 @@ module control (
   assign switch_go = state_wait & commit_pending & cache_empty & tnl_empty & clip_empty & view_empty & ~state_switch;
 
   // interrupt events win over a clear in the same cycle
-  assign irq_clear = (register_write & (request_word == WORD_IRQ_STATUS) & request_wstrb[0]) ? request_wdata[1:0] : 2'b00;
-  assign irq_set = {switch_go, marker_q};
+  assign irq_clear = (register_write & (request_word == WORD_IRQ_STATUS) & request_wstrb[0]) ? request_wdata[2:0] : 3'b000;
+  assign irq_set = {nonfinite_q, switch_go, marker_q};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -372,11 +377,13 @@ module control (
       bank <= 1'b0;
       irq_status <= '0;
       marker_q <= 1'b0;
+      nonfinite_q <= 1'b0;
       core_idle <= 1'b0;
     end else begin
       core_idle <= cache_empty & ~cache_busy & tnl_empty & clip_empty & view_empty & fifo_empty;
       irq_status <= (irq_status & ~irq_clear) | irq_set;
       marker_q <= marker_sent;
+      nonfinite_q <= nonfinite_reject;
 
       if (switch_go) begin
         bank <= ~bank;
@@ -426,7 +433,7 @@ module control (
   // Registers that change only on an access or a marker
   // They sit behind their own gate on the ungated clock, because between
   // draws they would otherwise take most of the block's idle power.
-  assign register_enable = rst | request | core_busy | marker_q;
+  assign register_enable = rst | request | core_busy | marker_q | nonfinite_q;
 
   clock_gate u_register_gate (
     .clk     (clk),
@@ -447,6 +454,7 @@ module control (
   always_ff @(posedge register_clk) begin
     if (rst) begin
       draw_count <= '0;
+      nonfinite_count <= '0;
       for (int i = 0; i < 2; i++) begin
         bank_lights[i] <= '0;
         bank_planes[i] <= '0;
@@ -457,6 +465,10 @@ module control (
       if (marker_q)
         draw_count <= draw_count + 32'd1;
 
+      // rejected triangles, held at the top
+      if (nonfinite_q & (nonfinite_count != 16'hffff))
+        nonfinite_count <= nonfinite_count + 16'd1;
+
       // register writes to the idle bank
       if (register_write) begin
         if ((request_word == WORD_LIGHTS) & request_wstrb[0])
diff --git a/rtl/geometry_engine.sv b/rtl/geometry_engine.sv
--- a/rtl/geometry_engine.sv
+++ b/rtl/geometry_engine.sv
@@ -83,6 +83,7 @@ module geometry_engine #(
   logic         store_ack;
   logic [31:0]  store_rdata;
   logic         marker_sent;
+  logic         nonfinite_reject;
 
   // cache to lanes
   logic         miss_valid;
@@ -230,6 +231,7 @@ module geometry_engine #(
     .store_ack    (store_ack),
     .store_rdata  (store_rdata),
     .marker_sent  (marker_sent),
+    .nonfinite_reject (nonfinite_reject),
     .cache_empty  (cache_empty),
     .cache_busy   (cache_busy),
     .tnl_empty    (tnl_empty),
@@ -333,7 +335,8 @@ module geometry_engine #(
     .vp_ready       (vp_ready),
     .vp_vertex      (vp_vertex),
     .busy           (clip_busy),
-    .empty          (clip_empty)
+    .empty          (clip_empty),
+    .nonfinite_reject (nonfinite_reject)
   );
 
   viewport u_view (
