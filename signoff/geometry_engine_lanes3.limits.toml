# Geometry engine, three-lane derivative: the same block with LANES = 3, ASAP7 approved cells
kind = "block"
kit = "asap7"

# Planned size is about 62,500 instances: the two-lane plan of 52,000 and half of
# the 21,000 planned for transform and lighting, so the ceiling is twice that
cells = 125000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged at the slow corner, with the memories at their stated power
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_128x64 = 3.0

# Clocks: core 800 MHz, AXI4-Lite 400 MHz divided from it, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Every port: driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Vertex input stream, west edge
[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Vertex output stream, east edge
[[timing.port]]
name = "vout_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# AXI4-Lite and status, north edge, on clk_axi
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 1.375]

# Sustained throughput, one light, no cache hits, no clipping: three lanes give
# one and a half times the two-lane requirement
[[goal]]
figure = "bench_mvertices_per_s"
min = 75.0

# Outline fixed at release 2.0's RTL freeze: a die of 216.864 x 144.72 um, the
# smallest on the macro grid within 1% of 3:2 that puts the frozen netlist at 54%
[[goal]]
figure = "die_area_um2"
min = 31384.0
max = 31385.0
