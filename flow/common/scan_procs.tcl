# Netlist and placement procs of the scan stages

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# The one signal input of a buffer or inverter, else ""
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [net_input_port $net]
    if {$port ne ""} {
      set clock_of_net($start) [list $port $inverted]
      return $clock_of_net($start)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net $start has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [$input getNet]
    } else {
      error "clock net $start passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      error "clock net $start ends open at [$inst getName]"
    }
  }
  error "clock net $start: no port within 64 cells"
}

# A first stage of a reset synchroniser samples a reset port, through
# buffers and inverters at most.
proc samples_reset {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[net_input_port $net] in $::reset_ports} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set input [single_input [$driver getInst]]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc tie_driven {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Remove buffers, inverters and tie cells left with no load
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "" ? 1 : 0)}]
    if {$loads > 0} {
      return
    }
    if {$driver eq ""} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [single_input $inst]
    if {$input ne ""} {
      set next [$input getNet]
    } elseif {[string match TIE* $master]} {
      set next NULL
    } else {
      return
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

proc place_between {inst a b} {
  set master [$inst getMaster]
  set x [expr {([lindex $a 0] + [lindex $b 0] - [$master getWidth]) / 2}]
  set y [expr {([lindex $a 1] + [lindex $b 1] - [$master getHeight]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine order of {name x y} items within their bounding box. The strip
# count balances the run along the strips against the jumps inside them.
proc serpentine {items {start {}}} {
  set count [llength $items]
  if {$count < 2} {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  set strips [expr {max(1, int(round(sqrt($count * double($height) / (3.0 * $width)))))}]
  set strip_height [expr {double($height) / $strips + 1e-9}]

  # start in the corner nearest the given point
  set from_top 0
  set from_right 0
  if {$start ne ""} {
    set from_top [expr {abs([lindex $start 1] - $y1) < abs([lindex $start 1] - $y0)}]
    set from_right [expr {abs([lindex $start 0] - $x1) < abs([lindex $start 0] - $x0)}]
  }

  set keyed {}
  foreach item $items {
    set strip [expr {min($strips - 1, int(([lindex $item 2] - $y0) / $strip_height))}]
    if {$from_top} {
      set strip [expr {$strips - 1 - $strip}]
    }
    set x [lindex $item 1]
    if {($strip % 2 == 1) != $from_right} {
      set x [expr {-$x}]
    }
    lappend keyed [list $strip $x $item]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}
