--timescale 1ns/1ps
rtl/ge_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sram_64x64_1r1w.sv
rtl/sram_128x64_1p.sv
rtl/fma_lane.sv
rtl/fp_reciprocal.sv
rtl/tnl_schedule_pkg.sv
rtl/transform_light.sv
rtl/vertex_cache.sv
rtl/clipper.sv
rtl/fp_to_fixed.sv
rtl/viewport.sv
rtl/output_fifo.sv
rtl/control.sv
rtl/geometry_engine.sv
rtl/models/fakeregfile_64x64.v
rtl/models/fakeram7_128x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/geometry_engine_tb.sv
