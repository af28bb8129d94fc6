# Release 1.2: the ECO on the routed 1.1 layout, with the patched sources; the limits are the specification's
include = "signoff/geometry_engine.limits.toml"
name = "geometry_engine-nonfinite"
design = "eco/nonfinite/design.json"
patience = 3

# The AXI clock is the core clock divided by two outside the block, rising with every other core edge
related_clocks = [["clk", "clk_axi"]]

# The layout's folder, which a run may name with -D layout=...
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/geometry_engine.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/geometry_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/geometry_engine_shift.sdc"]

# The scan ports carry no traffic in functional mode; they keep 40% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shift-mode budgets are the project's: 40% of the 10 ns shift period on each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "vin_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "vout_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.v"]

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is 32 bits wide and aligned, so the two low byte-address bits select nothing"

# Each reset input feeds only the first stage of its own two-flop synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctrl.u_core_reset.stage"]
modes = ["func"]
reason = "asynchronous core reset into its synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_ctrl.u_axi_reset.stage"]
modes = ["func"]
reason = "asynchronous AXI reset into its synchroniser on clk_axi"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_axi to clk flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The 1.1 layout stays as it was but for the new cells and their wires
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ctrl.nonfinite_q$_DFF_P_",
  "u_ctrl.irq_status[2]$_DFF_P_",
  "u_ctrl.irq_enable[2]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[0]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[1]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[2]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[3]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[4]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[5]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[6]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[7]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[8]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[9]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[10]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[11]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[12]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[13]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[14]$_DFFE_PP_",
  "u_ctrl.nonfinite_count[15]$_DFFE_PP_",
]
reason = "the 19 flops that the ECO adds are new sinks of standing clock leaf nets; nothing else of the tree changes"

# The ECO's own targets: 1.1's area plus what the change needs, 1.1's power
# bar and setup margin
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cell_area_um2"
max = 10300.0

[[goal]]
figure = "power_mw"
max = 93.66

[[goal]]
figure = "setup_slack_ns"
min = 0.025
