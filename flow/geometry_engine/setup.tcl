# Geometry engine layout settings, by stage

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
set utilisation 0.54
set aspect 1.5
set site asap7sc7p5t
set core_margin 2.16
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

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
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.1}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 2.1}

# Placement
set scan_tie_cell TIELOx1_ASAP7_75t_R
set placement_density 0.60
set routing_adjustment 0.25
set congestion_fanout_limit 500
