# Geometry engine, scan shift mode (times in ps, loads in fF)

# clocks
# The tester drives its 100 MHz shift clock on both clock ports, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]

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
# Shift is on, so every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open during shift
set_case_analysis 1 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival clk_axi]

# scan chains
# The tester's timing is not specified. Each side gets 40% of the shift
# period (4000 ps), which leaves the chain's first and last flop 6000 ps.
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay {*}$core_edge -max 4000 $scan_in_ports
set_input_delay {*}$core_edge -min 0 $scan_in_ports
set_output_delay {*}$core_edge -max 4000 $scan_out_ports
set_output_delay {*}$core_edge -min 0 $scan_out_ports

# functional ports
# No functional traffic runs during shift, but outputs still toggle as the
# chains move. They keep the same 40% budget on their own clock, so that no
# endpoint is left open.
set core_in [get_ports {vin_valid vin_first vin_data[*] vout_ready}]
set core_out [get_ports {vin_ready vout_valid vout_first vout_data[*]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
    axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] sts_idle sts_irq}]
set_input_delay {*}$axi_edge -max 4000 $axi_in
set_input_delay {*}$axi_edge -min 0 $axi_in
set_output_delay {*}$axi_edge -max 4000 $axi_out
set_output_delay {*}$axi_edge -min 0 $axi_out

# resets
# The resets get a zero input delay only so that their first flops count
# as constrained. The exceptions below replace that timing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_axi [get_ports rst_axi_n]
# rst_n is asynchronous and feeds only the first stage of its synchroniser.
# Bound it to one shift period, so that an edge lands within one cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, since the synchroniser takes a change at any time
set_false_path -hold -from [get_ports rst_n]
# rst_axi_n likewise, bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_axi_n]
# No hold check on rst_axi_n, for the same reason
set_false_path -hold -from [get_ports rst_axi_n]
