source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]
source [file join $block_dir eco.tcl]

set ::clock_tree_built 1
read_stage_corners route $final_corners
set block [ord::get_db_block]
set_dont_use [get_lib_cells */$repair_dont_use]

# Parasitics of the routed wires
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  set spef [file join $::layout_dir $name.spef]
  write_spef $spef
  foreach corner $::final_corners {
    read_spef -corner $corner $spef
  }
}

# Worst slacks over every corner, and limit violations. Limits count on the
# test enables too, with their case analysis lifted as in routing.
proc violations {} {
  set setup {}
  set hold {}
  foreach corner $::final_corners {
    lappend setup [scene_slack $corner max]
    lappend hold [scene_slack $corner min]
  }
  unset_case_analysis [get_ports $::test_ports]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  read_sdc $::func_sdc
  return [dict create setup [tcl::mathfunc::min {*}$setup] hold [tcl::mathfunc::min {*}$hold] \
    slew $slew capacitance $capacitance]
}

# Rounds
# A round mends what the extracted wires show, routes the touched nets
# again and extracts once more. Hold repair mends only the ends under the
# margin, and rerouting can take a few ps from an end that it mended, so
# a further round follows while any end stays under the margin.
proc clean {found} {
  return [expr {[dict get $found setup] >= 0 && [dict get $found hold] >= $::eco_hold_margin
    && [dict get $found slew] == 0 && [dict get $found capacitance] == 0}]
}

extract_routed eco_before
report_corner_summary eco_before $timing_corner $hold_corner
set found [violations]
puts "ECO found: $found"
if {[clean $found]} {
  puts "ECO: nothing to mend, the routed design is final"
  save_stage eco
  save_stage final
  exit
}

for {set round 1} {$round <= $eco_rounds && ![clean $found]} {incr round} {
  # Edits
  # Cells that stand get LOCKED while the new and resized ones are legalised,
  # so that only those move and only their nets need new wires.
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {[dict get $found slew] > 0 || [dict get $found capacitance] > 0} {
    unset_case_analysis [get_ports $test_ports]
    repair_design -slew_margin $repair_slew_margin
    read_sdc $func_sdc
  }
  if {[dict get $found setup] < 0} {
    repair_timing -setup
  }
  if {[dict get $found hold] < $eco_hold_margin} {
    set added [instance_names]
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
    puts "Hold buffers: [new_buffers $added] added in ECO round $round"
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]
        && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
        && [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }

  # New wires for every net of a new, resized or moved cell
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $changed] cells new, resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file [file join $report_dir eco_$round.congestion.rpt]

  filler_placement $filler_cells
  global_connect
  check_placement

  set drc_report [file join $report_dir eco_$round.drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "Router violations: $violations"
  save_stage eco
  save_stage final
  if {$violations > 0} {
    error "$violations router violations left, see $drc_report"
  }

  extract_routed eco_after
  report_corner_summary eco_after $timing_corner $hold_corner
  set found [violations]
  puts "ECO round $round left: $found"
}
if {![clean $found]} {
  puts "ECO: still short after $eco_rounds rounds"
}
report_design_area
