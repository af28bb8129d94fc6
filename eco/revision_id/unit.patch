--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -5,6 +5,8 @@
 root=$(cd "$(dirname "$0")/../.." && pwd)
 out=${UNIT_BUILD_DIR:-$root/build/unit}
 benches=${UNIT_BENCHES:-"fma_lane fp_reciprocal clipper viewport vertex_cache control output_fifo transform_light unit_gates status_idle axi_core_reset"}
+# extra simulator options for every bench, such as -DGE_LANES=3
+read -r -a defines <<< "${UNIT_DEFINES:-}"
 mkdir -p "$out"
 cd "$root"
 
@@ -29,7 +31,7 @@
       done
       ;;
   esac
-  if ! verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" "${extra[@]}" \
+  if ! verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" "${extra[@]}" "${defines[@]}" \
       --top-module "${bench}_tb" -Mdir "$out/obj_$bench" -o sim -y rtl -y rtl/models \
       rtl/ge_pkg.sv "tests/unit/${bench}_tb.sv" > "$out/$bench.build.log" 2>&1; then
     echo "$bench: build failed, see $out/$bench.build.log"
--- a/tests/unit/control_tb.sv
+++ b/tests/unit/control_tb.sv
@@ -1,4 +1,8 @@
 // Unit testbench of control: AXI4-Lite slave, registers, bank switch and resets
+`ifndef GE_LANES
+`define GE_LANES 2
+`endif
+
 module control_tb;
 
   localparam int WATCHDOG = 400000;
@@ -19,7 +23,8 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4745_0002;
+  localparam int LANES = `GE_LANES;
+  localparam logic [31:0] ID_VALUE = LANES == 3 ? 32'h4745_0303 : 32'h4745_0203;
   localparam logic [31:0] COUNT_LIMIT = 32'h0000_FFFF;
 
   // clk_axi rises with every other rising edge of clk
@@ -88,7 +93,13 @@
   logic         wake;
   logic         test_en = 1'b0;
 
+  // Release 2.1's control has no LANES parameter. CONTROL_WITHOUT_LANES
+  // leaves it out, so that this bench can also run against that RTL.
+`ifdef CONTROL_WITHOUT_LANES
   control dut (.*);
+`else
+  control #(.LANES(LANES)) dut (.*);
+`endif
 
   int passed = 0;
   int failed = 0;
@@ -837,7 +848,9 @@
         axi_read(ADDR_ID, 1'b1);
       end
     join
-    check(last_resp === OKAY && last_data === ID_VALUE, "read in the first cycle after the core reset");
+    check(last_resp === OKAY && last_data === ID_VALUE,
+          $sformatf("ID read in the first cycle after the core reset: rresp %b data %h (expected %h)", last_resp,
+                    last_data, ID_VALUE));
     check(errors == start_errors, "no request accepted after the AXI side saw the core reset");
 
     // NONFINITE_COUNT and IRQ_STATUS in the first cycle after a core reset, a count standing
--- a/tests/unit/status_idle_tb.sv
+++ b/tests/unit/status_idle_tb.sv
@@ -1,6 +1,10 @@
 // Top-level bench of sts_idle and STATUS.idle, seen only at the ports
 `timescale 1ns / 1ps
 
+`ifndef GE_LANES
+`define GE_LANES 2
+`endif
+
 module status_idle_tb;
 
   localparam int WATCHDOG = 100000;
@@ -18,7 +22,7 @@
   localparam logic [11:0] ADDR_VP_SX = 12'h048;
   localparam logic [11:0] ADDR_STORE = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4745_0002;
+  localparam logic [31:0] ID_VALUE = `GE_LANES == 3 ? 32'h4745_0303 : 32'h4745_0203;
   localparam logic [1:0] OKAY = 2'b00;
 
   // vertex flags in beat 0
--- a/tests/unit/axi_core_reset_tb.sv
+++ b/tests/unit/axi_core_reset_tb.sv
@@ -1,6 +1,10 @@
 // Top-level bench of an AXI read of ID offered around the core reset's edges
 `timescale 1ns / 1ps
 
+`ifndef GE_LANES
+`define GE_LANES 2
+`endif
+
 module axi_core_reset_tb;
 
   localparam int EDGES = 40000;
@@ -11,7 +15,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_LIGHTS = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h4745_0002;
+  localparam logic [31:0] ID_VALUE = `GE_LANES == 3 ? 32'h4745_0303 : 32'h4745_0203;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
