# Layout settings that every block of the geometry engine shares, by stage.
# A block's setup.tcl sources this and adds its outline, pins and grid.

set design geometry_engine
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set repo_dir [file dirname $flow_dir]
source [file join $flow_dir lib flow.tcl]

# Paths
set build_dir [env_or BUILD_DIR [file join $repo_dir build]]
set layout_dir [env_or LAYOUT_DIR [file join $build_dir layout]]
set report_dir [file join $layout_dir reports]
set lib_dir [env_or LIB_DIR [file join $build_dir lib]]
set netlist [env_or NETLIST [file join $build_dir synth $design.v]]
set func_sdc [env_or FUNC_SDC [file join $flow_dir constraints ${design}_func.sdc]]
set platform_dir [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
file mkdir $layout_dir $report_dir

# Libraries and corners
set corners {SS TT FF}
set timing_corner SS
set macro_cells {fakeregfile_64x64 fakeram7_128x64}
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set macro_lefs {}
set macro_libs {}
foreach macro $macro_cells {
  lappend macro_lefs [file join $platform_dir lef $macro.lef]
  lappend macro_libs [file join $platform_dir lib NLDM $macro.lib]
}
set report_paths 20

# The platform leaves M8 and M9 without resistance, which stops grid
# analysis; these are the extraction rules' values in ohm per um.
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Floorplan
set site asap7sc7p5t
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pin groups by interface, each on its own edge; clk is placed on its own.
# Pins stand two M4 or M5 tracks apart.
set pin_groups {
  vin     west  {vin_*}
  vout    east  {vout_*}
  control north {axi_* sts_* clk_axi rst_axi_n rst_n}
  scan    south {scan_* test_mode}
}
set pin_pitch 0.096

# Macros stand on a 0.432 um grid in x (sites and M5 tracks) and a 2.16 um
# grid in y (rows and the M4 pin pitch), so the core is sized to both.
set macro_grid_x 0.432
set macro_grid_y 2.16

# A pin channel holds the nets of two 28 um pin edges and their hold
# buffers. Short row pieces beside a macro get no tap, so the channel
# leaves a row of over 14 um between the two keep-outs.
set channel_width 16.416
set macro_halo_x 1.08
set macro_halo_y 0.54

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# The M8 straps land on M5 through stacked vias, which leave pads as wide
# as the strap on M6 and M7. M6 allows at most 0.64 um across its wires
# (M6.W.2), so the M8 straps are 0.576 um wide and twice as many.
set strap_m8 {width 0.576 spacing 0.6 pitch 5.4 offset 2.1}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 2.1}

# Placement
set scan_tie_cell TIELOx1_ASAP7_75t_R
set placement_density 0.60
set routing_adjustment 0.25
set congestion_fanout_limit 500

# Spare cells
# Each cluster holds these cells, by kind and count, all RVT at x1 or x2,
# and one tie cell that holds every input low. The flops are the design's
# scan flop, so a fix can also stitch one, but they stay off the chains.
# A block's setup.tcl sets the targets and the reach.
set spare_cells {
  inv  INVx1_ASAP7_75t_R    2
  buf  BUFx2_ASAP7_75t_R    2
  nand NAND2x1_ASAP7_75t_R  2
  nor  NOR2x1_ASAP7_75t_R   2
  aoi  AOI22x1_ASAP7_75t_R  1
  oai  OAI22x1_ASAP7_75t_R  1
  xor  XOR2x1_ASAP7_75t_R   1
  sdf  SDFHx1_ASAP7_75t_R   2
  icg  ICGx1_ASAP7_75t_R    1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Clock tree
# LVT buffers keep the insertion delay, and with it the derated part of
# every clock path, short. Clock wires are estimated as M5, where the
# router puts the trunks.
set clock_corners {SS FF}
set hold_corner FF
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40

# Leaf clusters of up to 30 sinks within 60 um. With the builder's smaller
# default clusters, release 2.1's placement of the two-lane block took 596
# buffers (2.0: 539), and their power put the workload over its goal; these
# clusters take 488.
set clock_cluster_size 30
set clock_cluster_diameter 60

# Macro clock leaves
# Each macro's two clock pins take 50 fF, so a macro gets a leaf buffer of
# its own, or a unit's leaves share a branch buffer, which loads the
# register tree with one pin. A block's cts.tcl sets where the leaves aim.
set macro_clock_terms {clk rclk wclk}

# A gate that clocks macros alone is their leaf, and a late one costs hold
# buffers at every input of its macros. It may slow the loads of the net it
# joins by up to 7 ps, each ps over the leaves' limit counted as a ps of
# miss, since the nets near the store can be too loaded to take it
# otherwise.
set macro_gate_slowdown 7
set macro_clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_branch_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_gate_cells {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_driver_steps {{BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}}
set clock_driver_upsizes 2

# Scan order after the tree
# Leaves within 5 ps of arrival count as one, so that a bin's leaves are
# visited by location; a later capture by that much is covered by the
# scan flop's clock-to-output.
set scan_arrival_bin 5

# clk_axi root delay
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_limit 20

# Timing repair after the tree
# Setup is met with room after placement, so later repairs take no SLVT
# cell: the idle power limit keeps SLVT to the paths that need it.
set hold_margin 5
set repair_dont_use {*_ASAP7_75t_SL}

# Setup repair after the tree and on global routes aims 30 ps past zero.
# The goal keeps 25 ps at sign-off, and two builds of the same RTL that
# differed only in the store gate's clock input ended 15 ps apart on the
# clipper's reciprocal paths, which a repair to zero leaves as they fall.
set setup_margin 30
set port_buffer BUFx4_ASAP7_75t_R
set test_ports {scan_en test_mode}
set repair_slew_margin 10

# Routing
# M6 is the only horizontal layer over the macro band, and the grid's via
# stacks leave some of its gcells one or two tracks, so M6 keeps no reserve.
# Detailed routing starts only within these slacks on global routes, and a
# route that has not closed after the time limit stops with its violations.
set routing_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0 M7 0.1}
set route_setup_floor -15
set route_hold_floor -2
set route_hold_margin 0
set route_time_limit 5400

# Each gap takes fill of its neighbours' threshold voltage
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Extraction and final reports
set final_corners {SS TT FF}
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set spef_dir [file join $layout_dir spef]

# Options that the layout tool takes beyond OpenROAD's come from a file that
# its make include names; without one the scripts run on OpenROAD alone.
set cts_options {}
set route_options {}
set repair_design_options {}
set route_hold_options {}
set eco_hold_options {}
if {[env_or LAYOUT_OPTIONS ""] ne ""} {
  source $::env(LAYOUT_OPTIONS)
}
