source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set ::clock_tree_built 1
read_stage_corners cts $clock_corners
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells */$repair_dont_use]

# Global route
# global_route stops here on any gcell edge short of tracks. Edges over the
# reserve that still have free tracks are listed in the congestion report.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $report_dir route.congestion.rpt]
file delete -force $congestion_report
global_route -verbose -congestion_report_file $congestion_report

# The router writes the report only when an edge is over its reserve
if {![file exists $congestion_report]} {
  set channel [open $congestion_report w]
  puts $channel "no gcell edge over its reserve"
  close $channel
}
estimate_parasitics -global_routing
report_corner_summary groute $timing_corner $hold_corner

# Repair on global routes
# The test enables are constant in every mode, so the timer leaves their
# nets out of repair, yet sign-off holds them to the slew limit too. Their
# case analysis is lifted for repair_design and comes back with the
# constraints. The slew margin covers the step to extracted wires.
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $repair_slew_margin
read_sdc $func_sdc
repair_timing -setup -setup_margin $setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $route_hold_margin {*}$route_hold_options
puts "Hold buffers: [new_buffers $before] added on global routes"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir route.congestion_repair.rpt]
check_placement
estimate_parasitics -global_routing
report_corner_summary groute_repair $timing_corner $hold_corner

set setup_slack [scene_slack $timing_corner max]
set hold_slack [scene_slack $hold_corner min]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  error [format "setup %.1f ps at %s or hold %.1f ps at %s is below the floor for detailed routing" \
    $setup_slack $timing_corner $hold_slack $hold_corner]
}

# Antennas
# The technology LEF states no antenna rule and the approved list has no
# diode, so any violation here means the kit has changed under the flow.
set antenna_violations [check_antennas -report_file [file join $report_dir groute.antenna.rpt]]
puts "Antenna violations on global routes: $antenna_violations"
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations on global routes"
}

# Fill
# Fillers and decaps go in ahead of detailed routing, so that the router
# keeps its wires clear of their M1 shapes.
filler_placement $filler_cells
global_connect
check_placement

# Detailed route
set drc_report [file join $report_dir route.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Router violations: $violations"

set antenna_violations [check_antennas -report_file [file join $report_dir route.antenna.rpt]]
puts "Antenna violations on detailed routes: $antenna_violations"

save_stage route
if {$violations > 0} {
  error "$violations router violations left, see $drc_report"
}
report_design_area
