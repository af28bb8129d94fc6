source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]
source [file join $block_dir cts.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

read_stage_corners place $clock_corners
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells */$repair_dont_use]

# Port buffers
# Every port that switches gets a buffer between it and its logic, which
# sign-off asks for and which keeps the port nets short. buffer_ports
# leaves out an input whose net already drives a buffer, and placement's
# repair put such buffers up to 88 um from some scan input pins, so those
# come out first.
set far_port_buffers {}
foreach port [all_inputs -no_clocks] {
  set net [[sta::sta_to_db_port $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$load getMaster] getName]]} {
    lappend far_port_buffers [$load getName]
  }
}
puts "Port buffers: [llength $far_port_buffers] repair buffers on inputs removed"
if {[llength $far_port_buffers] > 0} {
  remove_buffers {*}$far_port_buffers
}
buffer_ports -buffer_cell $port_buffer
detailed_placement

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# The net of the gate or port above a net of the tree
proc tree_root {net} {
  while {[set driver [driver_inst $net]] ne "NULL" && [is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clock pins
# The tree builder gives macros a tree of their own, which arrives well
# before the registers' and leaves hold misses at every macro input. Their
# clock pins therefore come off the gate nets here and go back as leaves
# of their unit's register tree once it is built.
set macro_clocks [dict create]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term $macro_clock_terms {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend macro_clocks [$inst getName] [list $term [$iterm getNet]]
    $iterm disconnect
    incr detached
  }
}
if {$detached != $macro_clock_count} {
  error "expected $macro_clock_count macro clock pins, found $detached"
}

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_options

# Nets of the tree below a gate's net, through buffers only
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        lappend pending [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  return $nets
}

proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Each macro gets a leaf buffer beside its clock pins. Its input goes on the
# net of its gate's tree, within reach of the pins, that brings the edge to
# the macro closest to the registers' mean arrival less the advance; a
# macro clocked a little early needs fewer hold buffers at its inputs. A
# gate that clocks macros alone (the constant store's) serves as their leaf
# buffer itself, and its clock input is chosen likewise. Arrivals here are
# the timer's late ones at the slow corner, for registers and macros alike.
set ::clock_tree_built 1
estimate_parasitics -placement
set flop_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ni $macro_cells && ![string match ICG* $master]} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set macro_target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] - $macro_clock_advance}]
puts [format "Macro clock target: %.1f ps, %.1f ps before the mean of %d registers" \
  $macro_target $macro_clock_advance [llength $flop_arrivals]]

proc try_input {input_iterm net probe_iterm} {
  $input_iterm disconnect
  $input_iterm connect $net
  estimate_parasitics -placement
  return [pin_arrival $probe_iterm]
}

# Latest arrival at the loads of a net, other than the pin given
proc load_arrival {net {other NULL}} {
  set latest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && $iterm ne $other} {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  return $latest
}

# The same cell in the next sizes of its kind and Vt, strongest last
proc stronger_masters {inst} {
  set name [[$inst getMaster] getName]
  foreach family $::clock_driver_steps {
    foreach base $family {
      if {[string match ${base}_* $name]} {
        set suffix [string range $name [string length $base] end]
        set masters {}
        foreach next [lrange $family [expr {[lsearch -exact $family $base] + 1}] end] {
          lappend masters ${next}$suffix
        }
        return [lrange $masters 0 [expr {$::clock_driver_upsizes - 1}]]
      }
    }
  }
  return {}
}

proc swap_master {inst name} {
  if {[[$inst getMaster] getName] ne $name} {
    $inst swapMaster [[ord::get_db] findMaster $name]
  }
}

# The first try, on the nearest net, gives the delay of the leaf stage; the
# nets that this predicts best are then tried in turn, each with the leaf
# in every size given. A net whose own loads would see the edge later by
# more than the allowed slowdown gets a stronger driver if one of the next
# sizes of it keeps them, and is passed by otherwise, so that a macro never
# delays the registers beside it.
proc choose_input {input_iterm probe_iterm root point leaf_masters {slowdown_limit ""}} {
  if {$slowdown_limit eq ""} {
    set slowdown_limit $::macro_clock_slowdown
  }
  set leaf [$input_iterm getInst]
  set reach [expr {$::macro_clock_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  $input_iterm disconnect
  estimate_parasitics -placement
  set near {}
  foreach net [tree_nets $root] {
    set gap [distance [center [[driver_inst $net] getBBox]] $point]
    if {$gap <= $reach} {
      lappend near [list $gap $net [load_arrival $net]]
    }
  }
  if {[llength $near] == 0} {
    lappend near [list 0 $root [load_arrival $root]]
  }
  set near [lsort -real -index 0 $near]
  set first [lindex $near 0 1]
  swap_master $leaf [lindex $leaf_masters 0]
  set stage [expr {[try_input $input_iterm $first $probe_iterm] - [pin_arrival [output_iterm [driver_inst $first]]]}]

  set ranked {}
  foreach entry $near {
    lassign $entry gap net loads_before
    set predicted [expr {[pin_arrival [output_iterm [driver_inst $net]]] + $stage}]
    lappend ranked [list [expr {abs($predicted - $::macro_target)}] $net $loads_before]
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::macro_clock_candidates - 1}]] {
    lassign $entry predicted_miss net loads_before
    set driver [driver_inst $net]
    set driver_master [[$driver getMaster] getName]
    swap_master $leaf [lindex $leaf_masters 0]
    try_input $input_iterm $net $probe_iterm
    set driver_choice $driver_master
    if {[load_arrival $net $input_iterm] - $loads_before > $::macro_clock_slowdown} {
      foreach stronger [stronger_masters $driver] {
        swap_master $driver $stronger
        estimate_parasitics -placement
        if {[load_arrival $net $input_iterm] - $loads_before <= $::macro_clock_slowdown} {
          set driver_choice $stronger
          break
        }
      }
      swap_master $driver $driver_choice
    }
    foreach leaf_master $leaf_masters {
      swap_master $leaf $leaf_master
      set miss [expr {[try_input $input_iterm $net $probe_iterm] - $::macro_target}]
      set slowdown [expr {[load_arrival $net $input_iterm] - $loads_before}]
      set excess [expr {max(0.0, $slowdown - $::macro_clock_slowdown)}]
      set cost [expr {abs($miss) + ($slowdown > $slowdown_limit ? 1e6 + $slowdown : $excess)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $net $leaf_master $driver $driver_choice]
        set best_cost $cost
        set best_miss $miss
      }
    }
    swap_master $driver $driver_master
  }
  lassign $best net leaf_master driver driver_choice
  swap_master $driver $driver_choice
  swap_master $leaf $leaf_master
  try_input $input_iterm $net $probe_iterm
  return [list $best_miss $leaf_master $driver_choice]
}

# A leaf cell beside the macro's clock pins, on the side of its pin edge
proc leaf_place {inst point} {
  set box [$inst getBBox]
  set offset [expr {round($::macro_leaf_offset * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[lindex $point 0] - [$box xMin] < [$box xMax] - [lindex $point 0]} {
    return [list [expr {[$box xMin] - $offset}] [lindex $point 1]]
  }
  return [list [expr {[$box xMax] + $offset}] [lindex $point 1]]
}

# Mean distance from the target over a unit's macros, and each macro's miss
proc macro_misses {leaves} {
  estimate_parasitics -placement
  set misses {}
  foreach entry $leaves {
    lappend misses [expr {[pin_arrival [lindex $entry 1]] - $::macro_target}]
  }
  set total 0.0
  foreach miss $misses {
    set total [expr {$total + abs($miss)}]
  }
  return [list [expr {$total / [llength $misses]}] $misses]
}

set macro_groups [dict create]
dict for {name pins} $macro_clocks {
  dict lappend macro_groups [[lindex $pins 0 1] getName] $name
}
set hung 0
dict for {net_name names} $macro_groups {
  set gate_net [$block findNet $net_name]
  if {[loads $gate_net] == 0} {
    set gate [driver_inst $gate_net]
    set input [$gate findITerm CLK]
    set root [tree_root [$input getNet]]
    set places {}
    foreach name $names {
      set inst [$block findInst $name]
      foreach pin [dict get $macro_clocks $name] {
        set probe [$inst findITerm [lindex $pin 0]]
        $probe connect $gate_net
        lappend places [leaf_place $inst [center [$probe getBBox]]]
        incr hung
      }
    }
    set x [expr {round(([lindex $places 0 0] + [lindex $places end 0]) / 2)}]
    set y [expr {round(([lindex $places 0 1] + [lindex $places end 1]) / 2)}]
    $gate setLocation $x $y
    lassign [choose_input $input $probe $root [list $x $y] $macro_gate_cells $macro_gate_slowdown] miss master driver
    puts [format "Macro clock leaf %s (%s, fed by %s): %+.1f ps from the target" [$gate getName] $master $driver $miss]
    continue
  }

  # Leaves on the register tree, each on its own net
  set leaves {}
  foreach name $names {
    set inst [$block findInst $name]
    set pins [dict get $macro_clocks $name]
    set leaf [odb::dbInst_create $block [$db findMaster [lindex $macro_clock_buffers 0]] ${name}_clock_leaf]
    set leaf_net [odb::dbNet_create $block ${name}_clock]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach pin $pins {
      set probe [$inst findITerm [lindex $pin 0]]
      $probe connect $leaf_net
      incr hung
    }
    lassign [leaf_place $inst [center [$probe getBBox]]] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lassign [choose_input [$leaf findITerm A] $probe $gate_net [list $x $y] $macro_clock_buffers] miss master driver
    lappend leaves [list $leaf $probe [list $x $y]]
  }
  set on_tree [macro_misses $leaves]

  # The same leaves on a branch of their own: one buffer on an early net of
  # the unit's tree, at the leaves' centre, drives them alone. The unit
  # keeps whichever brings its macros nearer the target on average.
  set tree_drivers [dict create]
  foreach net [tree_nets $gate_net] {
    set driver [driver_inst $net]
    dict set tree_drivers [$driver getName] [[$driver getMaster] getName]
  }
  set tree_inputs [dict create]
  foreach entry $leaves {
    set leaf [lindex $entry 0]
    dict set tree_inputs [$leaf getName] [list [[$leaf findITerm A] getNet] [[$leaf getMaster] getName]]
  }
  set gate [driver_inst $gate_net]
  set branch [odb::dbInst_create $block [$db findMaster [lindex $macro_branch_buffers 0]] [$gate getName]_macro_branch]
  set branch_net [odb::dbNet_create $block [$gate getName]_macro_clock]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  foreach entry $leaves {
    set input [[lindex $entry 0] findITerm A]
    $input disconnect
    $input connect $branch_net
  }
  set xs [lmap entry $leaves {lindex $entry 2 0}]
  set ys [lmap entry $leaves {lindex $entry 2 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  lassign [choose_input [$branch findITerm A] [lindex $leaves 0 1] $gate_net [list $x $y] $macro_branch_buffers] \
    branch_miss branch_master branch_driver
  foreach entry $leaves {
    lassign $entry leaf probe
    set best ""
    foreach leaf_master $macro_clock_buffers {
      swap_master $leaf $leaf_master
      estimate_parasitics -placement
      set miss [expr {abs([pin_arrival $probe] - $macro_target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $leaf_master
        set best_miss $miss
      }
    }
    swap_master $leaf $best
  }
  set on_branch [macro_misses $leaves]

  if {[lindex $on_branch 0] < [lindex $on_tree 0]} {
    puts [format "Macro clock branch %s (%s, fed by %s): macros %.1f ps from the target on average, %.1f ps on the register tree" \
      [$branch getName] $branch_master $branch_driver [lindex $on_branch 0] [lindex $on_tree 0]]
    set misses [lindex $on_branch 1]
  } else {
    foreach entry $leaves {
      set leaf [lindex $entry 0]
      lassign [dict get $tree_inputs [$leaf getName]] net master
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $net
      swap_master $leaf $master
    }
    dict for {name master} $tree_drivers {
      swap_master [$block findInst $name] $master
    }
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $branch_net
    estimate_parasitics -placement
    puts [format "Macro clock leaves of %s stay on the register tree: macros %.1f ps from the target on average, %.1f ps on a branch" \
      [$gate getName] [lindex $on_tree 0] [lindex $on_branch 0]]
    set misses [lindex $on_tree 1]
  }
  foreach entry $leaves miss $misses {
    lassign $entry leaf
    puts [format "Macro clock leaf %s (%s, fed by %s): %+.1f ps from the target" [$leaf getName] \
      [[$leaf getMaster] getName] [[driver_inst [[$leaf findITerm A] getNet]] getName] $miss]
  }
}
puts "Macro clock pins: $hung hung on leaves of their units' trees"
detailed_placement
global_connect

# clk_axi insertion delay
# clk_axi has a port and a tree of its own with about a hundred registers,
# so it arrives far ahead of clk. Both share edges and their crossings are
# timed as synchronous paths, so buffers go in at the clk_axi root until its
# registers see the edge with those of clk.
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk $timing_corner]
set gap [expr {$core_latency - [mean_clock_arrival clk_axi $timing_corner]}]
set step 0
set delay_buffers 0
while {$gap > $step / 2} {
  insert_buffer -buffer_cell $clock_delay_buffer -net clk_axi -buffer_name clk_axi_delay -net_name clk_axi_delay
  incr delay_buffers
  if {$delay_buffers > $clock_delay_limit} {
    error "clk_axi still $gap ps ahead of clk after $clock_delay_limit buffers"
  }
  estimate_parasitics -placement
  set next_gap [expr {$core_latency - [mean_clock_arrival clk_axi $timing_corner]}]
  set step [expr {$gap - $next_gap}]
  set gap $next_gap
}
detailed_placement
estimate_parasitics -placement
foreach corner $clock_corners {
  puts [format "Mean clock arrival at %s: clk %.1f ps, clk_axi %.1f ps, after %d buffers at the clk_axi root" \
    $corner [mean_clock_arrival clk $corner] [mean_clock_arrival clk_axi $corner] $delay_buffers]
}

source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement

# Constraints again, now with port budgets from the built tree
read_sdc $func_sdc
estimate_parasitics -placement
report_corner_summary cts_tree $timing_corner $hold_corner
report_clock_skew -clocks clk > [file join $report_dir cts_tree.skew.rpt]
report_checks -path_delay min -scenes $hold_corner -group_path_count 100000 -format end \
  -slack_max 0 > [file join $report_dir cts_tree.hold_ends.rpt]

# Timing repair
repair_timing -setup -setup_margin $setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
puts "Hold buffers: [new_buffers $before] added at the tree"

detailed_placement
check_placement
save_stage cts
write_verilog [file join $layout_dir cts.v]

estimate_parasitics -placement
report_corner_summary cts $timing_corner $hold_corner
foreach corner $clock_corners {
  report_clock_skew -clocks clk -scenes $corner >> [file join $report_dir cts.skew.rpt]
  report_clock_latency -clocks clk -scenes $corner >> [file join $report_dir cts.skew.rpt]
}
report_design_area
