# Spare cell clusters, placed and fixed ahead of global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster contents
set members {}
set cluster_width 0
foreach {kind master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the libraries"
  }
  for {set n 1} {$n <= $count} {incr n} {
    lappend members [list $kind$n $master]
    incr cluster_width [$master getWidth]
  }
}
set tie_master [$db findMaster $spare_tie_cell]
lappend members [list tie $tie_master]
incr cluster_width [$tie_master getWidth]

# Targets
set targets {}
foreach point $spare_targets {
  lappend targets [list [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]]
}

# Obstacles
# Macros with their keep-outs, every placement blockage (the soft ones keep
# the macro channels free for hold buffers) and the taps already placed
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst isPlaced]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockage_count 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockage_count
}

proc subtract_span {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend result $span
      continue
    }
    if {$low > $a} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

# Free spans of every row
set free {}
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle llx lly urx ury
    if {$lly < [$box yMax] && $ury > [$box yMin]} {
      set spans [subtract_span $spans $llx $urx]
    }
  }
  lappend free [list $row $spans]
  incr row_count
}
puts "Spares: $row_count rows, [llength $obstacles] obstacles of which $blockage_count placement blockages"

# Nearest free spot of a row span to a target, on the row's sites
proc nearest_spot {row spans target width} {
  set box [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set step [$row getSpacing]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $target target_x target_y
  set best {}
  foreach span $spans {
    lassign $span a b
    if {$b - $a < $width} {
      continue
    }
    set x [expr {min(max($target_x - $width / 2, $a), $b - $width)}]
    set x [expr {$origin + int(ceil(double($x - $origin) / $step)) * $step}]
    if {$x + $width > $b} {
      incr x -$step
    }
    if {$x < $a} {
      continue
    }
    set cost [expr {abs($x + $width / 2 - $target_x) + abs($center_y - $target_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x]
    }
  }
  return $best
}

# Clusters
set index 0
set spare_count 0
foreach target $targets {
  set cluster [format c%02d $index]

  set best {}
  for {set r 0} {$r < [llength $free]} {incr r} {
    lassign [lindex $free $r] row spans
    set spot [nearest_spot $row $spans $target $cluster_width]
    if {$spot ne "" && ($best eq "" || [lindex $spot 0] < [lindex $best 0])} {
      set best [list {*}$spot $r]
    }
  }
  if {$best eq ""} {
    error "no free row span of [expr {double($cluster_width) / $dbu}] um for spare cluster $cluster"
  }
  lassign $best cost x r
  lassign [lindex $free $r] row spans
  lset free $r 1 [subtract_span $spans $x [expr {$x + $cluster_width}]]
  set y [[$row getBBox] yMin]

  set low [odb::dbNet_create $block spare_${cluster}_low]
  set left $x
  foreach member $members {
    lassign $member name master
    set inst_name [expr {$name eq "tie" ? "spare_${cluster}_tie" : "spare_${cluster}_$name"}]
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$name eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    incr spare_count
  }
  puts [format "Spares: %s at (%.3f, %.3f) um, %.1f um from its target (%.1f, %.1f)" $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}] \
    [expr {double([lindex $target 0]) / $dbu}] [expr {double([lindex $target 1]) / $dbu}]]
  incr index
}
global_connect

# Later repairs, the tie fanout split and the ECO must leave every spare and
# its tie net as they are.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low]
puts "Spares: $index clusters, $spare_count cells, [expr {double($cluster_width) / $dbu}] um wide each"
