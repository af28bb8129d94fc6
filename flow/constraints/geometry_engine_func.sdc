# Geometry engine, functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk -period 1250 [get_ports clk]

# clk_axi is clk divided by two outside the block. Its rising edges fall on
# every other clk rising edge, so both clocks start at 0 and the paths between
# them are timed as ordinary synchronous paths.
create_clock -name clk_axi -period 2500 -waveform {0 1250} [get_ports clk_axi]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The two clock ports may arrive up to 50 ps apart, either way, and the paths
# between them have no synchronisers, so that skew is added to their
# uncertainty in both directions.
set port_skew 50
set_clock_uncertainty -from clk -to clk_axi -setup [expr {40 + $port_skew}]
set_clock_uncertainty -from clk_axi -to clk -setup [expr {40 + $port_skew}]
set_clock_uncertainty -from clk -to clk_axi -hold [expr {10 + $port_skew}]
set_clock_uncertainty -from clk_axi -to clk -hold [expr {10 + $port_skew}]

# test controls
# Scan shift is off in functional operation, so every scan flop loads D
set_case_analysis 0 [get_ports scan_en]
# Test mode is off too, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports test_mode]

# port electrical environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the clock source before that.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival clk_axi]

# vertex input stream, west edge
set vin_in [get_ports {vin_valid vin_first vin_data[*]}]
set vin_out [get_ports vin_ready]
set_input_delay {*}$core_edge -max 500 $vin_in
set_input_delay {*}$core_edge -min 0 $vin_in
set_output_delay {*}$core_edge -max 500 $vin_out
set_output_delay {*}$core_edge -min 0 $vin_out

# vertex output stream, east edge
set vout_in [get_ports vout_ready]
set vout_out [get_ports {vout_valid vout_first vout_data[*]}]
set_input_delay {*}$core_edge -max 625 $vout_in
set_input_delay {*}$core_edge -min 0 $vout_in
set_output_delay {*}$core_edge -max 625 $vout_out
set_output_delay {*}$core_edge -min 0 $vout_out

# AXI4-Lite slave, north edge
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
    axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_edge -max 1375 $axi_in
set_input_delay {*}$axi_edge -min 0 $axi_in
set_output_delay {*}$axi_edge -max 1375 $axi_out
set_output_delay {*}$axi_edge -min 0 $axi_out

# status, north edge
set sts_out [get_ports {sts_idle sts_irq}]
set_output_delay {*}$axi_edge -max 1375 $sts_out
set_output_delay {*}$axi_edge -min 0 $sts_out

# scan ports, south edge
# The chains carry no functional data, but their ports stay timed against clk
# so that no endpoint is left open. The tester's side is not specified, so it
# gets 40% of the period each way, as in shift mode.
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay {*}$core_edge -max 500 $scan_in_ports
set_input_delay {*}$core_edge -min 0 $scan_in_ports
set_output_delay {*}$core_edge -max 500 $scan_out_ports
set_output_delay {*}$core_edge -min 0 $scan_out_ports

# resets
# The resets get a zero input delay only so that their first flops count
# as constrained. The exceptions below replace that timing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_axi [get_ports rst_axi_n]
# rst_n is asynchronous and feeds only the first stage of its synchroniser.
# Bound it to one clk period, so that an edge lands within one cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, since the synchroniser takes a change at any time
set_false_path -hold -from [get_ports rst_n]
# rst_axi_n likewise, bounded to one clk_axi period
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_axi_n]
# No hold check on rst_axi_n, for the same reason
set_false_path -hold -from [get_ports rst_axi_n]
