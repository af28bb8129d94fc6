# Release 2.2 of the three-lane derivative: the revision ID as a metal-only
# ECO on release 2.1's routed layout, with the patched sources; the limits
# are the specification's
include = "signoff/geometry_engine_lanes3.limits.toml"
design = "eco/revision_id/design_lanes3.json"
patience = 3

# The AXI clock is the core clock divided by two outside the block, rising with every other core edge
related_clocks = [["clk", "clk_axi"]]

# The layout's folder, which a run may name with -D layout=...
[vars]
layout = "build/lanes3/eco/layout"

[files]
synth = "build/lanes3/eco/synth/geometry_engine.v"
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

# Release 2.1's layout stays as it was but for the spares' wiring. M1, the
# vias above M7, M8, M9 and the pad layer carry the cells' own shapes and the
# power grid, so a change in metal only may not touch them.
[frozen]
start = "build/lanes3/layout/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V7", "V8", "V9", "M8", "M9", "Pad"]
reason = "a metal-only change on release 2.1's spare cells: no cell added, removed, resized or moved, and only M2 to M7 and V1 to V6 rewired"

# The change uses spare cells only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Every net but the map's thirteen nets: two decode nets, three old D nets, seven new nets and the cluster's tie net keeps its wiring
[[goal]]
figure = "nets_rerouted"
max = 13
