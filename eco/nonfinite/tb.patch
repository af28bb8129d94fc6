diff --git a/tb/geometry_engine_tb.sv b/tb/geometry_engine_tb.sv
--- a/tb/geometry_engine_tb.sv
+++ b/tb/geometry_engine_tb.sv
@@ -24,6 +24,7 @@ module geometry_engine_tb;
 
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
+  localparam logic [11:0] ADDR_NONFINITE_COUNT = 12'h018;
   localparam logic [11:0] ADDR_LIGHTS = 12'h040;
 
   localparam int READY_ALWAYS = 0;
@@ -598,11 +599,13 @@ module geometry_engine_tb;
   int resets_mid_output = 0;
   int beats_after_core_reset = 0;
   int core_resets_done = 0;
-  logic [1:0] irq_enable = 2'b00;
+  logic [2:0] irq_enable = 3'b000;
   bit irq_enable_known = 1'b1;
   bit irq_reference_valid = 1'b0;
-  logic [1:0] irq_reference = 2'b00;
+  logic [2:0] irq_reference = 3'b000;
   int irq_checks = 0;
+  int irq_checks_nonfinite_high = 0;
+  int irq_checks_nonfinite_masked = 0;
 
   // sts_irq against IRQ_STATUS and IRQ_ENABLE
   // After a read of IRQ_STATUS its bits can only be added to until software
@@ -612,6 +615,8 @@ module geometry_engine_tb;
   task automatic close_irq_window();
     if (irq_window_open && irq_window_samples > 0 && irq_enable_known && (|(irq_reference & irq_enable))) begin
       irq_checks = irq_checks + 1;
+      if ((irq_reference & irq_enable) == 3'b100)
+        irq_checks_nonfinite_high = irq_checks_nonfinite_high + 1;
       if (irq_seen_low)
         fail($sformatf("sts_irq fell while IRQ_STATUS %b and IRQ_ENABLE %b", irq_reference, irq_enable));
     end
@@ -623,10 +628,10 @@ module geometry_engine_tb;
     irq_reference_valid = 1'b0;
   endtask
 
-  task automatic enable_known(input logic [1:0] value);
+  task automatic enable_known(input logic [2:0] value);
     irq_enable = value;
     irq_enable_known = 1'b1;
-    if (value == 2'b00 && !irq_off_open) begin
+    if (value == 3'b000 && !irq_off_open) begin
       irq_off_open = 1'b1;
       irq_off_delay = 4;
     end
@@ -646,6 +651,11 @@ module geometry_engine_tb;
   int negative_zero_fields = 0;
   int colored_vertices = 0;
   int light_writes = 0;
+  int nonfinite_count_reads = 0;
+  int count_reads_after_core_reset = 0;
+  int status_reads_after_core_reset = 0;
+  int count_reads_after_axi_reset = 0;
+  int status_reads_after_axi_reset = 0;
 
   // One core cycle of the main process
   // A beat left on the input by a core reset stays valid until it moves, also
@@ -757,7 +767,7 @@ module geometry_engine_tb;
       fail($sformatf("write of %h to 0x%h: bresp %b, expected %b", data, address, b_resp_seen, response));
     if (address == ADDR_IRQ_ENABLE) begin
       if (b_resp_seen == 2'b00 && strobe[0])
-        enable_known(data[1:0]);
+        enable_known(data[2:0]);
       else if (b_resp_seen == 2'b00 && irq_enable_known)
         enable_known(irq_enable);
       else
@@ -789,16 +799,18 @@ module geometry_engine_tb;
     if ((got & mask) !== (data & mask))
       fail($sformatf("read of 0x%h: data %h, expected %h under mask %h", address, got, data, mask));
 
-    if (address == ADDR_IRQ_ENABLE && got_response == 2'b00 && mask[1:0] == 2'b11 && !irq_enable_known)
-      enable_known(got[1:0]);
+    if (address == ADDR_IRQ_ENABLE && got_response == 2'b00 && mask[2:0] == 3'b111 && !irq_enable_known)
+      enable_known(got[2:0]);
     if (address == ADDR_IRQ_STATUS && got_response == 2'b00) begin
-      if (irq_reference_valid && irq_enable_known && got[1:0] == irq_reference && irq_window_samples > 0 &&
-          !(|(got[1:0] & irq_enable))) begin
+      if (irq_reference_valid && irq_enable_known && got[2:0] == irq_reference && irq_window_samples > 0 &&
+          !(|(got[2:0] & irq_enable))) begin
         irq_checks = irq_checks + 1;
+        if (got[2])
+          irq_checks_nonfinite_masked = irq_checks_nonfinite_masked + 1;
         if (irq_seen_high)
-          fail($sformatf("sts_irq rose while IRQ_STATUS stayed %b with IRQ_ENABLE %b", got[1:0], irq_enable));
+          fail($sformatf("sts_irq rose while IRQ_STATUS stayed %b with IRQ_ENABLE %b", got[2:0], irq_enable));
       end
-      irq_reference = got[1:0];
+      irq_reference = got[2:0];
       irq_reference_valid = 1'b1;
       irq_seen_low = 1'b0;
       irq_seen_high = 1'b0;
@@ -869,7 +881,7 @@ module geometry_engine_tb;
     rst_axi_n = 1'b0;
     repeat (length) axi_step();
     rst_axi_n = 1'b1;
-    enable_known(2'b00);
+    enable_known(3'b000);
   endtask
 
   task automatic wait_output(input int count);
@@ -1070,6 +1082,23 @@ module geometry_engine_tb;
           if (word[139:128] == ADDR_LIGHTS && word[64] && word[2:0] != 3'd0)
             light_writes = light_writes + 1;
         end
+        OP_READ: begin
+          if (word[139:128] == ADDR_NONFINITE_COUNT && word[47:32] == 16'hFFFF && word[15:0] != 16'd0)
+            nonfinite_count_reads = nonfinite_count_reads + 1;
+          // reads right after a reset of the same case
+          if (i > case_first_word[case_at(i)]) begin
+            logic [7:0] previous;
+            previous = script_words[i - 1][159:152];
+            if (previous == OP_CORE_RESET && word[139:128] == ADDR_NONFINITE_COUNT)
+              count_reads_after_core_reset = count_reads_after_core_reset + 1;
+            if (previous == OP_CORE_RESET && word[139:128] == ADDR_IRQ_STATUS)
+              status_reads_after_core_reset = status_reads_after_core_reset + 1;
+            if (previous == OP_AXI_RESET && word[139:128] == ADDR_NONFINITE_COUNT)
+              count_reads_after_axi_reset = count_reads_after_axi_reset + 1;
+            if (previous == OP_AXI_RESET && word[139:128] == ADDR_IRQ_STATUS)
+              status_reads_after_axi_reset = status_reads_after_axi_reset + 1;
+          end
+        end
         OP_CORE_RESET: begin
           position = 0;
           draw = draw + 1;
@@ -1085,8 +1114,8 @@ module geometry_engine_tb;
   // core reset until such a vertex, whole vertices are dropped. A start while
   // a draw is open ends that draw, as its draw_end vertex would. In the cases
   // of the draw checks every vertex of a draw carries the draw's tag as its
-  // alpha, every complete triangle is drawn unclipped, and a draw tagged
-  // NEVER_DRAWN must produce only its marker.
+  // alpha, or NEVER_DRAWN. A complete triangle with a NEVER_DRAWN vertex must
+  // produce nothing, and every other one exactly one output triangle.
   localparam int MAX_DRAWS = 4096;
   localparam int MAX_EPOCHS = 1024;
   localparam logic [7:0] NEVER_DRAWN = 8'hE7;
@@ -1096,6 +1125,7 @@ module geometry_engine_tb;
   logic [7:0] draw_tag [MAX_DRAWS];
   bit draw_one_tag [MAX_DRAWS];
   int draw_triangles [MAX_DRAWS];
+  int draw_dropped [MAX_DRAWS];
   int epoch_first_draw [MAX_EPOCHS + 1];
   int case_draws [MAX_CASES];
   int case_drops_after_reset [MAX_CASES];
@@ -1113,6 +1143,9 @@ module geometry_engine_tb;
     bit draw_end;
     int position;
     int vertices;
+    int drawn;
+    int dropped;
+    bit triangle_dropped;
     int epoch_number;
     logic [7:0] tag;
     bit one_tag;
@@ -1122,6 +1155,9 @@ module geometry_engine_tb;
     draw_end = 1'b0;
     position = 0;
     vertices = 0;
+    drawn = 0;
+    dropped = 0;
+    triangle_dropped = 1'b0;
     epoch_number = 0;
     tag = '0;
     one_tag = 1'b1;
@@ -1158,18 +1194,33 @@ module geometry_engine_tb;
             end
             open = 1'b1;
             vertices = 0;
-            tag = data[95:88];
+            drawn = 0;
+            dropped = 0;
+            triangle_dropped = 1'b0;
+            tag = NEVER_DRAWN;
             one_tag = 1'b1;
             draw_case[draws_surveyed] = owner;
             draws_surveyed = draws_surveyed + 1;
             case_draws[owner] = case_draws[owner] + 1;
           end
-          if (data[95:88] != tag)
+          if (data[95:88] == NEVER_DRAWN)
+            triangle_dropped = 1'b1;
+          else if (tag == NEVER_DRAWN)
+            tag = data[95:88];
+          else if (data[95:88] != tag)
             one_tag = 1'b0;
           vertices = vertices + 1;
+          if (vertices % 3 == 0) begin
+            if (triangle_dropped)
+              dropped = dropped + 1;
+            else
+              drawn = drawn + 1;
+            triangle_dropped = 1'b0;
+          end
           draw_tag[draws_surveyed - 1] = tag;
           draw_one_tag[draws_surveyed - 1] = one_tag;
-          draw_triangles[draws_surveyed - 1] = vertices / 3;
+          draw_triangles[draws_surveyed - 1] = drawn;
+          draw_dropped[draws_surveyed - 1] = dropped;
           if (draw_end)
             open = 1'b0;
         end
@@ -1198,6 +1249,7 @@ module geometry_engine_tb;
   int draw_output_triangles = 0;
   int case_draws_checked [MAX_CASES];
   int case_never_drawn_checked [MAX_CASES];
+  int case_dropped_checked [MAX_CASES];
   bit draw_check_failed = 1'b0;
 
   function automatic string draw_check_name(input string name);
@@ -1235,17 +1287,18 @@ module geometry_engine_tb;
       return;
     end
     if (data1[98]) begin
-      if (draw_output_triangles != (draw_tag[draw] == NEVER_DRAWN ? 0 : draw_triangles[draw]))
+      if (draw_output_triangles != draw_triangles[draw])
         draw_check_fail($sformatf("draw %0d (tag %h) ends with %0d triangles, %0d expected", draw, draw_tag[draw],
-                                  draw_output_triangles, draw_tag[draw] == NEVER_DRAWN ? 0 : draw_triangles[draw]));
+                                  draw_output_triangles, draw_triangles[draw]));
       case_draws_checked[draw_case[draw]] = case_draws_checked[draw_case[draw]] + 1;
-      if (draw_tag[draw] == NEVER_DRAWN)
+      if (draw_dropped[draw] > 0)
         case_never_drawn_checked[draw_case[draw]] = case_never_drawn_checked[draw_case[draw]] + 1;
+      case_dropped_checked[draw_case[draw]] = case_dropped_checked[draw_case[draw]] + draw_dropped[draw];
       epoch_markers = epoch_markers + 1;
       draw_output_triangles = 0;
     end else begin
-      if (draw_tag[draw] == NEVER_DRAWN)
-        draw_check_fail($sformatf("output vertex (alpha %h, x %h, 1/w %h) in draw %0d, whose triangles must be rejected",
+      if (data1[95:88] == NEVER_DRAWN)
+        draw_check_fail($sformatf("output vertex (alpha %h, x %h, 1/w %h) in draw %0d from a triangle that must be rejected",
                                   data1[95:88], data0[31:0], data0[127:96], draw));
       else if (data1[95:88] != draw_tag[draw])
         draw_check_fail($sformatf("output vertex tagged %h in draw %0d tagged %h, at output beat %0d",
@@ -1341,7 +1394,7 @@ module geometry_engine_tb;
     rst_n = 1'b1;
     rst_axi_n = 1'b1;
     ready_enable = 1'b1;
-    enable_known(2'b00);
+    enable_known(3'b000);
     release_cycle = cycle;
 
     for (position = 0; position < script_length && !failed; position++) begin
@@ -1452,7 +1505,7 @@ module geometry_engine_tb;
                            case_partials_ended_by_start[n], case_new_state_ends[n], detail);
       end else begin
         exercised = case_never_drawn_checked[n] > 0 && case_never_drawn_checked[n] < case_draws_checked[n];
-        detail = $sformatf("%0d draws with a non-finite vertex gave only their marker, %s",
+        detail = $sformatf("%0d triangles in %0d draws gave no output, %s", case_dropped_checked[n],
                            case_never_drawn_checked[n], detail);
       end
       if (case_draws_checked[n] != case_draws[n])
@@ -1462,8 +1515,20 @@ module geometry_engine_tb;
     end
     named_check("shared_edge_point", has_case("shared_edge"), edge_draws >= 2 && edge_points >= 2,
                 $sformatf("%0d identical clip points on the shared edge from %0d draws", edge_points, edge_draws));
+    named_check("nonfinite_count", has_case("nonfinite"), nonfinite_count_reads > 0,
+                $sformatf("%0d reads of NONFINITE_COUNT expect a nonzero count in full", nonfinite_count_reads));
+    named_check("nonfinite_after_reset", has_case("reset_core") || has_case("reset_axi"),
+                (has_case("reset_core") || has_case("reset_axi")) &&
+                (!has_case("reset_core") || (count_reads_after_core_reset > 0 && status_reads_after_core_reset > 0)) &&
+                (!has_case("reset_axi") || (count_reads_after_axi_reset > 0 && status_reads_after_axi_reset > 0)),
+                $sformatf("%0d core resets followed at once by a read of NONFINITE_COUNT, %0d by one of IRQ_STATUS, %0d and %0d AXI resets",
+                          count_reads_after_core_reset, status_reads_after_core_reset, count_reads_after_axi_reset,
+                          status_reads_after_axi_reset));
     enable_changing();
     named_check("sts_irq", 1'b0, irq_checks > 0, $sformatf("%0d windows against IRQ_STATUS or IRQ_ENABLE", irq_checks));
+    named_check("nonfinite_irq", has_case("nonfinite"), irq_checks_nonfinite_high > 0 && irq_checks_nonfinite_masked > 0,
+                $sformatf("sts_irq high on bit 2 alone in %0d windows, low with bit 2 set and disabled in %0d",
+                          irq_checks_nonfinite_high, irq_checks_nonfinite_masked));
     $display("FIGURE cycles %0d", cycle - release_cycle);
     if (checks_missing > 0)
       fail($sformatf("%0d named checks of this case were not exercised", checks_missing));
diff --git a/tests/unit/clipper_tb.sv b/tests/unit/clipper_tb.sv
--- a/tests/unit/clipper_tb.sv
+++ b/tests/unit/clipper_tb.sv
@@ -39,9 +39,21 @@ module clipper_tb #(
   logic [226:0]        vp_vertex;
   logic                busy;
   logic                empty;
+  logic                nonfinite_reject;
 
   clipper #(.LANES(LANES)) dut (.*);
 
+  // A triangle takes at least three cache reads in the loader, so two
+  // rejection pulses never come in consecutive cycles.
+  logic nonfinite_last;
+
+  always @(posedge clk) begin
+    nonfinite_last <= nonfinite_reject & ~rst;
+    if (nonfinite_reject & nonfinite_last) begin
+      check(1'b0, "nonfinite_reject high in two consecutive cycles");
+    end
+  end
+
   int passed;
   int failed;
   int cycle;
diff --git a/tests/unit/control_tb.sv b/tests/unit/control_tb.sv
--- a/tests/unit/control_tb.sv
+++ b/tests/unit/control_tb.sv
@@ -1,7 +1,7 @@
 // Unit testbench of control: AXI4-Lite slave, registers, bank switch and resets
 module control_tb;
 
-  localparam int WATCHDOG = 200000;
+  localparam int WATCHDOG = 400000;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
@@ -9,6 +9,7 @@ module control_tb;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] ADDR_DRAW_COUNT = 12'h014;
+  localparam logic [11:0] ADDR_NONFINITE_COUNT = 12'h018;
   localparam logic [11:0] ADDR_LIGHTS = 12'h040;
   localparam logic [11:0] ADDR_PLANES = 12'h044;
   localparam logic [11:0] ADDR_VP_SX = 12'h048;
@@ -18,6 +19,9 @@ module control_tb;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
+  localparam logic [31:0] ID_VALUE = 32'h4745_0002;
+  localparam logic [31:0] COUNT_LIMIT = 32'h0000_FFFF;
+
   // clk_axi rises with every other rising edge of clk
   logic clk;
   logic clk_axi;
@@ -72,6 +76,7 @@ module control_tb;
   logic         store_ack;
   logic [31:0]  store_rdata;
   logic         marker_sent;
+  logic         nonfinite_reject;
   logic         cache_empty;
   logic         cache_busy;
   logic         tnl_empty;
@@ -201,9 +206,14 @@ module control_tb;
   // a clear of IRQ_STATUS and a set of the same bit in one cycle
   bit clear_met_event = 1'b0;
 
+  // and the same for a rejection, whose registered pulse sets bit 2
+  bit clear_met_rejection = 1'b0;
+
   always @(negedge clk) begin
     if (dut.irq_clear[0] & dut.irq_set[0])
       clear_met_event = 1'b1;
+    if (dut.irq_clear[0] & dut.nonfinite_q)
+      clear_met_rejection = 1'b1;
   end
 
   // Unit-side outputs settle one edge into the core reset.
@@ -337,6 +347,23 @@ module control_tb;
     end
   endtask
 
+  // one core cycle of nonfinite_reject per rejected triangle, as the clipper gives it
+  int rejections = 0;
+
+  task automatic pulse_rejects(input int n);
+    for (int i = 0; i < n; i++) begin
+      @(negedge clk);
+      nonfinite_reject = 1'b1;
+      @(negedge clk);
+      nonfinite_reject = 1'b0;
+    end
+    rejections = rejections + n;
+  endtask
+
+  function automatic logic [31:0] expected_count();
+    return rejections > int'(COUNT_LIMIT) ? COUNT_LIMIT : 32'(rejections);
+  endfunction
+
   // Resets are driven at a falling edge of clk; parity picks which clk edge
   // after a clk_axi edge it falls before.
   task automatic core_reset(input int length, input bit parity);
@@ -356,6 +383,30 @@ module control_tb;
     rst_axi_n = 1'b1;
   endtask
 
+  // a read presented in the first AXI cycle after a reset ends
+  task automatic read_after_core_reset(input logic [11:0] address, input bit parity);
+    fork
+      core_reset(5, parity);
+      begin
+        @(negedge rst_n);
+        @(posedge rst_n);
+        do
+          @(negedge clk_axi);
+        while (~core_sync2);
+        axi_read(address, 1'b1);
+      end
+    join
+    rejections = 0;
+  endtask
+
+  task automatic read_after_axi_reset(input logic [11:0] address);
+    axi_reset(4);
+    do
+      @(negedge clk_axi);
+    while (~axi_sync2);
+    axi_read(address, 1'b1);
+  endtask
+
   // ---------------------------------------------------------------------
   // Sequence
 
@@ -363,6 +414,13 @@ module control_tb;
   int          first_cycle;
   int          start_errors;
   logic [1:0]  order_first;
+  logic [31:0] count_before;
+  bit          read_before;
+  bit          read_after;
+  bit          monotonic;
+  bit          met;
+  bit          cleared;
+  bit          kept;
 
   initial begin
     rst_n = 1'b0;
@@ -378,6 +436,7 @@ module control_tb;
     axi_wstrb = '0;
     state_wait = 1'b0;
     marker_sent = 1'b0;
+    nonfinite_reject = 1'b0;
     cache_empty = 1'b1;
     cache_busy = 1'b0;
     tnl_empty = 1'b1;
@@ -394,12 +453,12 @@ module control_tb;
     repeat (6) @(posedge clk_axi);
 
     // identity, reserved and error ranges
-    expect_read(ADDR_ID, OKAY, 32'h4745_0001, "ID");
+    expect_read(ADDR_ID, OKAY, ID_VALUE, "ID");
     expect_read(12'h0FC, OKAY, 32'h0, "reserved register reads zero");
     expect_write(12'h0FC, 32'hFFFF_FFFF, 4'hF, OKAY, "reserved register write");
     expect_read(12'h0FC, OKAY, 32'h0, "reserved register ignores writes");
     expect_write(ADDR_ID, 32'h0, 4'hF, OKAY, "ID write");
-    expect_read(ADDR_ID, OKAY, 32'h4745_0001, "ID ignores writes");
+    expect_read(ADDR_ID, OKAY, ID_VALUE, "ID ignores writes");
     expect_read(12'h800, SLVERR, 32'h0, "read of 0x800");
     expect_write(12'hFFC, 32'h1, 4'hF, SLVERR, "write of 0xFFC");
     expect_read(ADDR_STATUS, OKAY, 32'h1, "STATUS idle after reset");
@@ -421,7 +480,7 @@ module control_tb;
     expect_write(ADDR_IRQ_ENABLE, 32'h3, 4'h2, OKAY, "IRQ_ENABLE write without byte 0");
     expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h0, "IRQ_ENABLE unchanged");
     expect_write(ADDR_IRQ_ENABLE, 32'hF, 4'h1, OKAY, "IRQ_ENABLE write");
-    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h3, "IRQ_ENABLE read back");
+    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h7, "IRQ_ENABLE read back");
 
     // store accesses go to the idle bank (1) through the handshake
     expect_write(ADDR_STORE + 12'h010, 32'hDEAD_BEEF, 4'hF, OKAY, "store word 4 write");
@@ -457,6 +516,139 @@ module control_tb;
     check(clear_met_event, "the marker event and the IRQ_STATUS clear fall in one core cycle");
     expect_read(ADDR_IRQ_STATUS, OKAY, 32'h1, "draw_done set by an event in the cycle of its clear");
 
+    // rejected triangles: NONFINITE_COUNT, IRQ_STATUS bit 2 and sts_irq
+    expect_write(ADDR_IRQ_STATUS, 32'h1, 4'h1, OKAY, "draw_done clear before the rejections");
+    expect_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, OKAY, "IRQ_ENABLE without bit 2");
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'h0, "NONFINITE_COUNT zero after reset");
+    pulse_rejects(3);
+    wait_core(4);
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd3, "NONFINITE_COUNT counts each pulse once");
+    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h4, "nonfinite set");
+    repeat (3) @(posedge clk_axi);
+    check(sts_irq === 1'b0, "sts_irq low with nonfinite set and not enabled");
+    expect_write(ADDR_IRQ_ENABLE, 32'h4, 4'h2, OKAY, "IRQ_ENABLE bit 2 written without byte 0");
+    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h3, "IRQ_ENABLE unchanged without byte 0");
+    expect_write(ADDR_IRQ_ENABLE, 32'h4, 4'h1, OKAY, "IRQ_ENABLE bit 2 alone");
+    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h4, "IRQ_ENABLE reads bit 2");
+    repeat (3) @(posedge clk_axi);
+    check(sts_irq === 1'b1, "sts_irq high with nonfinite enabled");
+    expect_write(ADDR_NONFINITE_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY, "NONFINITE_COUNT write");
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd3, "NONFINITE_COUNT ignores writes");
+    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFB, 4'hF, OKAY, "IRQ_STATUS clear of every other bit");
+    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h4, "nonfinite kept by a clear of the other bits");
+    expect_write(ADDR_IRQ_STATUS, 32'h4, 4'h1, OKAY, "IRQ_STATUS clear of nonfinite");
+    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h0, "nonfinite cleared");
+    repeat (3) @(posedge clk_axi);
+    check(sts_irq === 1'b0, "sts_irq low after the nonfinite clear");
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd3, "NONFINITE_COUNT kept by the clear");
+
+    // nonfinite set in the cycle of its clear: the event wins, alone and beside
+    // draw_done. Every clear here writes bits 0 and 2, so that the clear of
+    // bit 0 marks the cycle of both.
+    for (int marker = 0; marker < 2; marker++) begin
+      clear_met_event = 1'b0;
+      clear_met_rejection = 1'b0;
+      pulse_rejects(1);
+      wait_core(4);
+      fork
+        axi_write(ADDR_IRQ_STATUS, 32'h5, 4'h1);
+        begin
+          @(negedge clk);
+          while (!(dut.axi_state == 4 && dut.request_word == 10'h003 && !clk_axi))
+            @(negedge clk);
+          marker_sent = marker[0];
+          nonfinite_reject = 1'b1;
+          @(negedge clk);
+          marker_sent = 1'b0;
+          nonfinite_reject = 1'b0;
+        end
+      join
+      rejections = rejections + 1;
+      check(clear_met_rejection && clear_met_event == marker[0],
+            $sformatf("the rejection and the IRQ_STATUS clear fall in one core cycle (marker %0d)", marker));
+      expect_read(ADDR_IRQ_STATUS, OKAY, {29'd0, 1'b1, 1'b0, marker[0]},
+                  $sformatf("nonfinite set by a rejection in the cycle of its clear (marker %0d)", marker));
+      expect_write(ADDR_IRQ_STATUS, 32'h5, 4'h1, OKAY, "IRQ_STATUS clear after the meeting");
+    end
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, expected_count(), "NONFINITE_COUNT counts the rejections that met a clear");
+
+    // The pulse moves a cycle at a time across a clear. Bit 2 must be cleared
+    // while the rejection comes first, stay set from the cycle they meet on, and
+    // the count must take every pulse.
+    monotonic = 1'b1;
+    cleared = 1'b0;
+    kept = 1'b0;
+    met = 1'b0;
+    for (int offset = 0; offset < 16; offset++) begin
+      clear_met_rejection = 1'b0;
+      fork
+        axi_write(ADDR_IRQ_STATUS, 32'h5, 4'h1);
+        begin
+          repeat (offset) @(negedge clk);
+          nonfinite_reject = 1'b1;
+          @(negedge clk);
+          nonfinite_reject = 1'b0;
+        end
+      join
+      rejections = rejections + 1;
+      wait_core(4);
+      axi_read(ADDR_IRQ_STATUS);
+      if (last_data[2]) begin
+        kept = 1'b1;
+      end else begin
+        cleared = 1'b1;
+        if (kept)
+          monotonic = 1'b0;
+      end
+      if (clear_met_rejection) begin
+        met = 1'b1;
+        check(last_data[2] === 1'b1, $sformatf("nonfinite kept when the pulse %0d cycles into the write meets the clear", offset));
+      end
+      expect_write(ADDR_IRQ_STATUS, 32'h4, 4'h1, OKAY, "IRQ_STATUS clear between offsets");
+    end
+    check(met && cleared && kept && monotonic, "sweep across the clear: cleared before the meeting, set from it on");
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, expected_count(), "NONFINITE_COUNT takes every pulse of the sweep");
+
+    // A read that loads in the cycle of an increment returns the count before
+    // it and the next read includes it, so the sweep sees the value before and
+    // then after the pulse, each read holding one of the two.
+    read_before = 1'b0;
+    read_after = 1'b0;
+    monotonic = 1'b1;
+    for (int offset = 0; offset < 16; offset++) begin
+      count_before = expected_count();
+      fork
+        axi_read(ADDR_NONFINITE_COUNT);
+        begin
+          repeat (offset) @(negedge clk);
+          nonfinite_reject = 1'b1;
+          @(negedge clk);
+          nonfinite_reject = 1'b0;
+        end
+      join
+      rejections = rejections + 1;
+      value = last_data;
+      if (value === count_before) begin
+        read_before = 1'b1;
+      end else begin
+        if (read_before)
+          monotonic = 1'b0;
+        if (value === count_before + 1)
+          read_after = 1'b1;
+        else
+          check(1'b0, $sformatf("read racing the pulse %0d cycles in: %h, expected %h or %h", offset, value,
+                                count_before, count_before + 1));
+      end
+      expect_read(ADDR_NONFINITE_COUNT, OKAY, expected_count(),
+                  $sformatf("the read after the race includes the pulse %0d cycles in", offset));
+    end
+    check(read_before && read_after && monotonic, "reads racing an increment give the count before it, then after it");
+    expect_write(ADDR_IRQ_STATUS, 32'h4, 4'h1, OKAY, "IRQ_STATUS clear after the races");
+
+    // draw_done set again, as the bank switch below expects
+    pulse_markers(1);
+    wait_core(4);
+
     // read wins when AR and AW arrive together
     expect_write(ADDR_VP_SX + 12'h4, 32'h0000_0001, 4'hF, OKAY, "VP_OX write");
     fork
@@ -553,11 +745,31 @@ module control_tb;
     check(store[0][8] === 32'hCAFE_0001, "the store write taken by the core completed");
     expect_read(ADDR_LIGHTS, OKAY, 32'h2, "core registers kept over the AXI reset");
     check(errors == start_errors, "AXI handshakes inactive during the AXI reset");
+    check(sts_irq === 1'b0, "sts_irq low once the AXI reset cleared IRQ_ENABLE");
+
+    // a count and bit 2 stand through AXI resets, and rejections during one count
+    pulse_rejects(2);
+    fork
+      axi_reset(6);
+      begin
+        @(negedge rst_axi_n);
+        pulse_rejects(2);
+      end
+    join
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, expected_count(), "NONFINITE_COUNT counts through the AXI reset");
+    read_after_axi_reset(ADDR_NONFINITE_COUNT);
+    check(last_resp === OKAY && last_data === expected_count(), $sformatf("first read after an AXI reset: NONFINITE_COUNT %h", last_data));
+    read_after_axi_reset(ADDR_IRQ_STATUS);
+    check(last_resp === OKAY && last_data[2] === 1'b1, $sformatf("first read after an AXI reset: IRQ_STATUS %h keeps nonfinite", last_data));
+    expect_write(ADDR_IRQ_ENABLE, 32'h4, 4'h1, OKAY, "IRQ_ENABLE bit 2 after the AXI resets");
+    repeat (3) @(posedge clk_axi);
+    check(sts_irq === 1'b1, "sts_irq high again once bit 2 is enabled");
 
     // core reset alone, with a store read in flight to the core
-    expect_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, OKAY, "IRQ_ENABLE before the core reset");
+    expect_write(ADDR_IRQ_ENABLE, 32'h7, 4'hF, OKAY, "IRQ_ENABLE before the core reset");
     expect_write(ADDR_COMMIT, 32'h1, 4'h1, OKAY, "COMMIT before the core reset");
     pulse_markers(1);
+    pulse_rejects(2);
     start_errors = errors;
     store_delay = 20;
     fork
@@ -569,6 +781,7 @@ module control_tb;
       end
     join
     check(last_resp === SLVERR, "request in flight answered with SLVERR by the core reset");
+    rejections = 0;
     store_delay = 2;
     // a request waiting through the reset is served after it
     while (~core_sync2)
@@ -577,7 +790,8 @@ module control_tb;
     expect_read(ADDR_STATUS, OKAY, 32'h1, "first read after the core reset: bank 0, nothing pending");
     expect_read(ADDR_DRAW_COUNT, OKAY, 32'h0, "DRAW_COUNT cleared");
     expect_read(ADDR_IRQ_STATUS, OKAY, 32'h0, "IRQ_STATUS cleared");
-    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h3, "IRQ_ENABLE kept over the core reset");
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'h0, "NONFINITE_COUNT cleared");
+    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h7, "IRQ_ENABLE kept over the core reset");
     expect_read(ADDR_LIGHTS, OKAY, 32'h0, "idle LIGHTS cleared");
     check(light_count === 3'd0 && plane_enable === 2'd0 && vp_params === '0, "active registers cleared");
     check(store[0][8] === 32'hCAFE_0001, "store contents kept over the core reset");
@@ -607,9 +821,54 @@ module control_tb;
         axi_read(ADDR_ID, 1'b1);
       end
     join
-    check(last_resp === OKAY && last_data === 32'h4745_0001, "read in the first cycle after the core reset");
+    check(last_resp === OKAY && last_data === ID_VALUE, "read in the first cycle after the core reset");
     check(errors == start_errors, "no request accepted after the AXI side saw the core reset");
 
+    // NONFINITE_COUNT and IRQ_STATUS in the first cycle after a core reset, a count standing
+    for (int parity = 0; parity < 2; parity++) begin
+      pulse_rejects(3);
+      wait_core(4);
+      expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd3, $sformatf("a count stands before the reset (parity %0d)", parity));
+      read_after_core_reset(ADDR_NONFINITE_COUNT, 1'(parity));
+      check(last_resp === OKAY && last_data === 32'h0, $sformatf("first read after the core reset: NONFINITE_COUNT %h (parity %0d)",
+                                                                 last_data, parity));
+      pulse_rejects(2);
+      wait_core(4);
+      read_after_core_reset(ADDR_IRQ_STATUS, 1'(parity));
+      check(last_resp === OKAY && last_data === 32'h0, $sformatf("first read after the core reset: IRQ_STATUS %h (parity %0d)",
+                                                                 last_data, parity));
+    end
+    check(errors == start_errors, "no request accepted after the AXI side saw those core resets");
+
+    // A rejection in the cycles around the reset taking hold is never counted
+    // after it, and the first one after the reset counts from zero.
+    for (int offset = 0; offset < 4; offset++) begin
+      pulse_rejects(2);
+      fork
+        core_reset(6, 1'b0);
+        begin
+          @(negedge rst_n);
+          repeat (offset) @(negedge clk);
+          nonfinite_reject = 1'b1;
+          @(negedge clk);
+          nonfinite_reject = 1'b0;
+        end
+      join
+      rejections = 0;
+      while (~core_sync2)
+        @(posedge clk);
+      wait_core(4);
+      expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'h0, $sformatf("a pulse %0d cycles into the core reset is not counted", offset));
+      expect_read(ADDR_IRQ_STATUS, OKAY, 32'h0, $sformatf("nor does it set nonfinite (%0d cycles in)", offset));
+    end
+    @(negedge clk);
+    nonfinite_reject = 1'b1;
+    @(negedge clk);
+    nonfinite_reject = 1'b0;
+    rejections = 1;
+    wait_core(4);
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd1, "the first rejection after the reset counts from zero");
+
     // A ready raised just before the core reset asserts at the middle clk edge
     // of a clk_axi cycle lets one request through; it must get SLVERR.
     wait_core(8);
@@ -626,6 +885,37 @@ module control_tb;
     join
     check(requests_in_core_reset == start_errors + 1 && last_resp === SLVERR,
           $sformatf("request accepted in the first core reset cycle answered with SLVERR (%b)", last_resp));
+    rejections = 0;
+    while (~core_sync2)
+      @(posedge clk);
+
+    // NONFINITE_COUNT stops at 0xFFFF until a core reset, and rejections still set bit 2
+    pulse_rejects(int'(COUNT_LIMIT) - 1 - rejections);
+    wait_core(4);
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, COUNT_LIMIT - 1, "NONFINITE_COUNT at 0xFFFE");
+    expect_write(ADDR_IRQ_STATUS, 32'h7, 4'h1, OKAY, "IRQ_STATUS clear below the limit");
+    pulse_rejects(1);
+    wait_core(4);
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, COUNT_LIMIT, "NONFINITE_COUNT reaches 0xFFFF");
+    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h4, "nonfinite set by the rejection that reaches the limit");
+    expect_write(ADDR_IRQ_STATUS, 32'h4, 4'h1, OKAY, "IRQ_STATUS clear at the limit");
+    pulse_rejects(3);
+    wait_core(4);
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, COUNT_LIMIT, "NONFINITE_COUNT holds at 0xFFFF");
+    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h4, "nonfinite set by rejections at the limit");
+    fork
+      axi_read(ADDR_NONFINITE_COUNT);
+      pulse_rejects(1);
+    join
+    check(last_resp === OKAY && last_data === COUNT_LIMIT, $sformatf("read racing a rejection at the limit: %h", last_data));
+    core_reset(6, 1'b1);
+    rejections = 0;
+    while (~core_sync2)
+      @(posedge clk);
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'h0, "NONFINITE_COUNT cleared from 0xFFFF by the core reset");
+    pulse_rejects(1);
+    wait_core(4);
+    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd1, "NONFINITE_COUNT counts again after the reset");
 
     check(errors == 0, $sformatf("port monitor: %0d errors", errors));
     finish();
diff --git a/tests/unit/run.sh b/tests/unit/run.sh
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -52,6 +52,8 @@ for bench in $benches; do
   passed=$((passed + ${summary%% passed*}))
   rest=${summary#*, }
   failed=$((failed + ${rest%% failed*}))
+  # the benches end with $finish whatever their result
+  [ "${rest%% failed*}" -eq 0 ] || status=1
 done
 
 echo "unit: $passed passed, $failed failed"
