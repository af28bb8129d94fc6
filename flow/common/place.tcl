source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

read_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
# Synthesis leaves plain flops. Each becomes the x1 scan flop of its edge
# and Vt, with SE on scan_en and SI tied low until the chains are stitched
# after placement. The scan flops have only QN, so where synthesis used a
# flop's Q output an inverter restores it.
# The scan inputs share one tie cell, kept out of repair, because the
# stitching replaces that net and would leave a tie cell per flop unused.
set scan_en [$block findNet scan_en]
set si_low [odb::dbNet_create $block scan_si_low]
set si_tie [odb::dbInst_create $block [$db findMaster $scan_tie_cell] scan_si_tie]
[$si_tie findITerm L] connect $si_low

set swapped 0
set inverted 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match SDF* $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x\d+(_ASAP7_75t_\w+)$} $master_name -> edge inverting vt]} {
    error "no scan flop for [$inst getName] ($master_name)"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm [expr {$inverting eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x1$vt] $name]
  [$scan findITerm CLK] connect $clock_net
  [$scan findITerm D] connect $data_net
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect $si_low
  if {$output_net ne "NULL" && $inverting eq "N"} {
    [$scan findITerm QN] connect $output_net
  } elseif {$output_net ne "NULL"} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx1$vt] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  incr swapped
}
puts "Scan flops: $swapped swapped, $inverted with an inverter on Q"
set_dont_touch [get_nets scan_si_low]
set_dont_touch [get_cells scan_si_tie]
global_connect

# Spare cells
# They go in after the scan swap, which would otherwise take their flops,
# and before global placement, which then works around them.
source [file join [file dirname [info script]] spares.tcl]
save_stage scan

# Global placement
global_placement -timing_driven -density $placement_density

# Scan chains, stitched by location now that the flops have places
source [file join [file dirname [info script]] scan_stitch.tcl]

# Each tied input gets its own tie cell
repair_tie_fanout

# Repair and legalisation
# scan_en is held at 0 by case analysis in this mode, so repair_design
# would otherwise leave it unbuffered with every scan flop on one net.
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement
check_placement

save_stage place
write_verilog [file join $layout_dir place.v]

source [file join [file dirname [info script]] check_place.tcl]

estimate_parasitics -placement
report_timing_summary place
report_design_area

# Congestion estimate
# The clock nets have no tree yet, so their thousands of sinks are left out.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -allow_congestion -skip_large_fanout_nets $congestion_fanout_limit \
  -congestion_report_file [file join $report_dir place.congestion.rpt]
