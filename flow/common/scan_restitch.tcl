# Scan chains in clock order, once the tree is built
# Each chain keeps the flops, ports and lockup latch that placement gave it.
# Within a clock it now visits its flops leaf net by leaf net, the latest
# arrivals first, so that a link rarely captures on a later edge than the
# one that launched it.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reset_ports {rst_n rst_axi_n}
set scan_clocks {clk_axi clk}

# Chains as placement stitched them
set chain_map [file join $layout_dir scan_chains.tsv]
set handle [open $chain_map]
gets $handle
set chains [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain order name clock kind
  dict lappend chains $chain [list $name $clock $kind]
}
close $handle

proc element_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "scan element $name is not in the design"
  }
  return $inst
}

proc element_input {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

proc element_output {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
}

# The pin that takes a chain's last bit towards its scan output: the port
# itself, or the first of the buffers and inverters that serve the port
# alone. One that also drives logic stays where it is, so that moving the
# chain's end never moves a functional load.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc tail_load {port} {
  set load [$::block findBTerm $port]
  set net [$load getNet]
  while {[sinks $net] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  return $load
}

# The instance behind a net, through buffers and inverters
proc source_inst {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc port_point {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {inst} {
  return [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
}

# Order of one clock's flops: leaf by leaf, leaves in bins of arrival from
# the latest, each bin and each leaf in strips from the previous point. The
# last bin of a chain runs towards the scan output, so that the last flop,
# whose output may also feed logic, does not drive a long wire to the port.
proc clock_order {names point {end_point {}}} {
  set leaves [dict create]
  set arrival [dict create]
  foreach name $names {
    set inst [element_inst $name]
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] [list $name {*}[inst_center $inst]]
    if {![dict exists $arrival [$leaf getName]]} {
      dict set arrival [$leaf getName] [clock_arrival $inst]
    }
  }
  set bins [dict create]
  dict for {leaf items} $leaves {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set bin [expr {int(floor([dict get $arrival $leaf] / $::scan_arrival_bin))}]
    dict lappend bins $bin [list $leaf $x $y]
  }
  set order {}
  set last_bin [lindex [lsort -integer [dict keys $bins]] 0]
  foreach bin [lsort -integer -decreasing [dict keys $bins]] {
    set entries [serpentine [dict get $bins $bin] $point]
    if {$bin == $last_bin && $end_point ne ""} {
      set entries [lreverse [serpentine [dict get $bins $bin] $end_point]]
    }
    foreach entry $entries {
      set items [serpentine [dict get $leaves [lindex $entry 0]] $point]
      if {$bin == $last_bin && $end_point ne "" && $entry eq [lindex $entries end]} {
        set items [lreverse [serpentine [dict get $leaves [lindex $entry 0]] $end_point]]
      }
      foreach item $items {
        lappend order [lindex $item 0]
        set point [lrange $item 1 2]
      }
    }
  }
  return $order
}

# A synchroniser's first stage must feed a flop of its own clock, so it
# never closes a clock's run
proc keep_first_stage_inside {order} {
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap >= 0 && [samples_reset [element_inst [lindex $order $swap]]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "a run of only synchroniser first stages: $order"
  }
  if {$swap == $last} {
    return $order
  }
  set moved [lindex $order $swap]
  return [linsert [lreplace $order $swap $swap] end $moved]
}

set links [dict create same_leaf 0 other_leaf 0 later_capture 0]
set latest_gap 0.0
set total_length 0
set old_nets [dict create]
set map [open [file join $layout_dir scan_chains_cts.tsv] w]
puts $map "chain\torder\tinstance\tclock\tkind"
foreach chain [lsort -integer [dict keys $chains]] {
  set elements [dict get $chains $chain]
  set first [element_inst [lindex $elements 0 0]]
  set head_net [[element_input $first] getNet]
  set tail [tail_load "scan_out\[$chain\]"]
  set tail_net [$tail getNet]
  if {[source_inst $tail_net] ne [element_inst [lindex $elements end 0]]} {
    error "chain $chain: scan_out\[$chain\] is not driven by [lindex $elements end 0]"
  }

  # New order
  set latch ""
  set by_clock [dict create]
  foreach element $elements {
    lassign $element name clock kind
    if {$kind eq "lockup"} {
      set latch $name
    } else {
      dict lappend by_clock $clock $name
    }
  }
  set point [inst_center $first]
  set order {}
  foreach clock $scan_clocks {
    if {![dict exists $by_clock $clock]} {
      continue
    }
    if {$clock eq "clk" && $latch ne ""} {
      lappend order [list $latch $previous_clock lockup]
    }
    set end_point {}
    if {$clock eq [lindex $scan_clocks end]} {
      set end_point [port_point "scan_out\[$chain\]"]
    }
    set run [keep_first_stage_inside [clock_order [dict get $by_clock $clock] $point $end_point]]
    foreach name $run {
      lappend order [list $name $clock flop]
    }
    set point [inst_center [element_inst [lindex $run end]]]
    set previous_clock $clock
  }
  if {[llength $order] != [llength $elements]} {
    error "chain $chain: [llength $order] elements ordered of [llength $elements]"
  }

  # Disconnect
  foreach element $elements {
    set input [element_input [element_inst [lindex $element 0]]]
    set net [$input getNet]
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] 1
      $input disconnect
    }
  }
  $tail disconnect
  dict set old_nets [$tail_net getName] 1

  # Connect
  set previous_net $head_net
  set previous_inst ""
  set index 0
  foreach element $order {
    lassign $element name clock kind
    set inst [element_inst $name]
    if {$kind eq "lockup"} {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set next [element_inst [lindex $order [expr {$index + 1}] 0]]
      place_between $inst [inst_center $previous_inst] [inst_center $next]
    } elseif {$previous_inst ne "" && ![string match DLL* [[$previous_inst getMaster] getName]]} {
      set gap [expr {[clock_arrival $inst] - [clock_arrival $previous_inst]}]
      if {[[$inst findITerm CLK] getNet] eq [[$previous_inst findITerm CLK] getNet]} {
        dict incr links same_leaf
      } else {
        dict incr links other_leaf
        if {$gap > 0} {
          dict incr links later_capture
          set latest_gap [expr {max($latest_gap, $gap)}]
        }
      }
    }
    if {$previous_inst ne ""} {
      incr total_length [distance [inst_center $previous_inst] [inst_center $inst]]
    }
    [element_input $inst] connect $previous_net
    set previous_net [output_net $inst [expr {$kind eq "lockup" ? "Q" : "QN"}] scan_order_${chain}_$index]
    set previous_inst $inst
    puts $map "$chain\t$index\t[string map {\\ {}} $name]\t$clock\t$kind"
    incr index
  }
  $tail connect $previous_net
}
close $map

# Buffers of the old links that now drive nothing
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}

puts [format "Scan order: %d links within a leaf, %d between leaves, %d of these capture later (at most %.1f ps), %.0f um from flop to flop" \
  [dict get $links same_leaf] [dict get $links other_leaf] [dict get $links later_capture] $latest_gap \
  [expr {double($total_length) / $dbu}]]
