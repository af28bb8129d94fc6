# Placed geometry engine against its floorplan and scan targets
#   openroad -no_init -exit scripts/check_floorplan.tcl

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

read_libraries $timing_corner
set db [ord::get_db]

# scan.def is the floorplan as placement starts, with the scan flops in;
# PLACED_DEF can name another placed DEF than place.def.

# Utilisation as placement starts
# Cells, taps and macros over the core, from the components of scan.def.
set start_def [file join $layout_dir scan.def]
set start_area 0.0
set in_components 0
set file [open $start_def]
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "$start_def: unknown cell $master_name"
    }
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $file
if {!$in_components} {
  error "$start_def: no COMPONENTS section"
}

read_def [env_or PLACED_DEF [file join $layout_dir place.def]]
set block [ord::get_db_block]
set outline_width $die_width
set outline_height $die_height
lassign [box_microns [$block getDieArea]] die_llx die_lly die_urx die_ury
lassign [box_microns [$block getCoreArea]] core_llx core_lly core_urx core_ury
set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# Outline and utilisation
# The die and core must be exactly the settings' fixed outline (to the
# database's 1 nm), since the abstract and the locked die area rest on it.
proc near {value target} {
  return [expr {abs($value - $target) < 0.0005}]
}
set ratio [expr {$die_width / $die_height}]
check outline [expr {[near $die_llx 0] && [near $die_lly 0] && [near $die_width $outline_width] \
    && [near $die_height $outline_height] && abs($ratio / $aspect - 1) <= 0.01}] \
  [format "die %.3f x %.3f um against %.3f x %.3f, ratio %.4f against %.4f" \
    $die_width $die_height $outline_width $outline_height $ratio $aspect]
check core [expr {[near $core_llx $core_margin] && [near $core_lly $core_margin] \
    && [near [expr {$core_urx - $core_llx}] $core_width] && [near [expr {$core_ury - $core_lly}] $core_height]}] \
  [format "core %.3f x %.3f um at (%.3f, %.3f) against %.3f x %.3f at (%.3f, %.3f)" \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $core_llx $core_lly \
    $core_width $core_height $core_margin $core_margin]
set start_utilisation [expr {100.0 * $start_area / $core_area}]
check utilisation [expr {abs($start_utilisation - 100 * $utilisation) <= 2.0}] \
  [format "%.1f%% as placement starts, target %.0f%% +-2" $start_utilisation [expr {100 * $utilisation}]]

# Pins by edge
set pin_edges {clk north}
foreach {group edge patterns} $pin_groups {
  foreach pattern $patterns {
    lappend pin_edges $pattern $edge
  }
}
set misplaced {}
set pin_count 0
set pin_places {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  lassign [box_microns [[lindex $pins 0] getBBox]] llx lly urx ury
  set edges {}
  if {$llx <= $die_llx} { lappend edges west }
  if {$urx >= $die_urx} { lappend edges east }
  if {$lly <= $die_lly} { lappend edges south }
  if {$ury >= $die_ury} { lappend edges north }
  if {$wanted eq "" || $wanted ni $edges} {
    lappend misplaced "$name ([join $edges /], wanted [expr {$wanted eq "" ? "none" : $wanted}])"
  }
  if {$name eq "clk"} {
    set clock_offset [expr {($llx + $urx) / 2 - ($die_llx + $die_urx) / 2}]
  }
  foreach edge $edges {
    set along [expr {$edge in {north south} ? ($llx + $urx) / 2 : ($lly + $ury) / 2}]
    dict lappend pin_places $edge [list $name $along]
  }
  incr pin_count
}
check pin_edges [expr {[llength $misplaced] == 0}] \
  "$pin_count signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 9]"
check clock_pin [expr {[info exists clock_offset] && abs($clock_offset) <= 1.0}] \
  [format "clk %.3f um from the middle of the north edge" [expr {[info exists clock_offset] ? $clock_offset : 1e9}]]

# Pin groups
# A group of n pins placed side by side spans (n - 1) pitches. It may take
# at most 1.5 n pitches of its edge, which leaves a third of the stretch
# for slots the placer has to skip, and no pin of another group may lie
# between its first and last pin. The stray pins named are those outside
# the densest stretch of that length.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach {group edge patterns} $pin_groups {
  set places {}
  set others {}
  if {[dict exists $pin_places $edge]} {
    foreach place [dict get $pin_places $edge] {
      if {[matches_any [lindex $place 0] $patterns]} {
        lappend places $place
      } else {
        lappend others $place
      }
    }
  }
  set count [llength [get_ports $patterns]]
  set limit [expr {1.5 * $count * $pin_pitch}]
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  if {[llength $places] == 0} {
    check pin_group_$group 0 "$count pins, none on the $edge edge"
    continue
  }

  set places [lsort -real -index 1 $places]
  set first [lindex $places 0 1]
  set last [lindex $places end 1]
  set span [expr {$last - $first}]
  set best_start $first
  set best_count 0
  set high 0
  for {set low 0} {$low < [llength $places]} {incr low} {
    set start [lindex $places $low 1]
    while {$high < [llength $places] && [lindex $places $high 1] <= $start + $limit} {
      incr high
    }
    if {$high - $low > $best_count} {
      set best_count [expr {$high - $low}]
      set best_start $start
    }
  }
  set strays {}
  foreach place $places {
    lassign $place name along
    if {$along < $best_start || $along > $best_start + $limit} {
      lappend strays [format "%s at %s %.3f" $name $axis $along]
    }
  }
  set inside {}
  foreach place $others {
    lassign $place name along
    if {$along > $first && $along < $last} {
      lappend inside [format "%s at %s %.3f" $name $axis $along]
    }
  }

  set detail [format "%d of %d pins on the %s edge, %s %.3f to %.3f um, span %.3f um against %.3f" \
    [llength $places] $count $edge $axis $first $last $span $limit]
  if {[llength $strays] > 0} {
    append detail [format ", %d outside the densest stretch %s" [llength $strays] [lrange $strays 0 4]]
  }
  append detail [format ", other pins inside: %d %s" [llength $inside] [lrange $inside 0 4]]
  check pin_group_$group [expr {[llength $places] == $count && $span <= $limit && [llength $inside] == 0}] $detail
}

# Macros: count, orientation, core, keep-outs and pin channels
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
check macro_count [expr {[llength $macros] == 21}] "[llength $macros] macros"

set turned {}
set outside {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY}} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
  lassign [box_microns [$macro getBBox]] llx lly urx ury
  if {$llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury} {
    lappend outside [$macro getName]
  }
}
check macro_orientation [expr {[llength $turned] == 0}] "[llength $turned] not R0 or MY [lrange $turned 0 9]"
check macro_in_core [expr {[llength $outside] == 0}] "[llength $outside] outside the core [lrange $outside 0 9]"

# A cell overlaps a keep-out when the boxes share more than an edge
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set llx [expr {[$box xMin] - $halo_x}]
  set urx [expr {[$box xMax] + $halo_x}]
  set lly [expr {[$box yMin] - $halo_y}]
  set ury [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell isPlaced] && [$cell_box xMin] < $urx && [$cell_box xMax] > $llx
        && [$cell_box yMin] < $ury && [$cell_box yMax] > $lly} {
      lappend intruders "[$cell getName] in [$macro getName]"
    }
  }
}
check keep_outs [expr {[llength $intruders] == 0}] \
  [format "%d cells within %.2f x %.2f um of a macro %s" [llength $intruders] $macro_halo_x $macro_halo_y [lrange $intruders 0 4]]

# Every pin edge faces at least a channel's width free of other macros
set blocked {}
foreach macro $macros {
  lassign [box_microns [$macro getBBox]] llx lly urx ury
  if {[$macro getOrient] eq "MY"} {
    set front_llx $urx
    set front_urx [expr {$urx + $channel_width - 0.01}]
  } else {
    set front_llx [expr {$llx - $channel_width + 0.01}]
    set front_urx $llx
  }
  if {$front_llx < $core_llx || $front_urx > $core_urx} {
    lappend blocked "[$macro getName] (core edge)"
    continue
  }
  foreach other $macros {
    lassign [box_microns [$other getBBox]] other_llx other_lly other_urx other_ury
    if {$other ne $macro && $other_llx < $front_urx && $other_urx > $front_llx && $other_lly < $ury && $other_ury > $lly} {
      lappend blocked "[$macro getName] by [$other getName]"
    }
  }
}
check pin_channels [expr {[llength $blocked] == 0}] \
  [format "%d pin edges with less than %.3f um in front %s" [llength $blocked] $channel_width [lrange $blocked 0 4]]

# Routing layers
# Signals stay on M1 to M7; the supply pins are the M8 and M9 straps.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        lappend high_pins "[$bterm getName] [$layer getName]"
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check routing_layers [expr {[[$tech findLayer $lowest] getRoutingLevel] >= 1 \
    && [[$tech findLayer $highest] getRoutingLevel] <= $top_signal && [llength $high_pins] == 0}] \
  "signals on $signal_layers, [llength $high_pins] signal pins above M7 [lrange $high_pins 0 4]"
check supply_pins [expr {$supply_layers eq {M8 M9}}] "supply pins on [join $supply_layers {, }]"

# Spare cells
# Each cluster holds the settings' mix and its tie cell, fixed in the core
# and clear of every keep-out and placement blockage.
set spare_cluster_size 1
foreach {kind master_name count} $spare_cells {
  incr spare_cluster_size $count
}
set spare_cluster_count [llength $spare_targets]
set spares [dict create]
foreach cell $cells {
  if {[regexp {^spare_(c\d+)_} [$cell getName] -> cluster]} {
    dict lappend spares $cluster $cell
  }
}
set wrong_size {}
set missing {}
set total 0
for {set k 0} {$k < $spare_cluster_count} {incr k} {
  set cluster [format c%02d $k]
  if {![dict exists $spares $cluster]} {
    lappend missing $cluster
    continue
  }
  set size [llength [dict get $spares $cluster]]
  incr total $size
  if {$size != $spare_cluster_size} {
    lappend wrong_size "$cluster ($size)"
  }
}
set extra_clusters {}
foreach cluster [dict keys $spares] {
  if {[scan $cluster c%d index] != 1 || $index >= $spare_cluster_count || $cluster ne [format c%02d $index]} {
    lappend extra_clusters $cluster
  }
}
set spare_total 0
dict for {cluster members} $spares {
  incr spare_total [llength $members]
}
check spare_clusters [expr {[llength $missing] == 0 && [llength $extra_clusters] == 0}] \
  "[dict size $spares] clusters against $spare_cluster_count, missing [list $missing], unexpected [list $extra_clusters]"
check spare_count [expr {[llength $wrong_size] == 0 && $spare_total == $spare_cluster_count * $spare_cluster_size}] \
  "$spare_total spare cells against [expr {$spare_cluster_count * $spare_cluster_size}],\
 clusters not of $spare_cluster_size: [list $wrong_size]"

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_microns [$blockage getBBox]]
}
set misplaced {}
set centers {}
dict for {cluster members} $spares {
  set cluster_box {}
  foreach cell $members {
    set name [$cell getName]
    lassign [box_microns [$cell getBBox]] llx lly urx ury
    if {[$cell getPlacementStatus] ne "FIRM"} {
      lappend misplaced "$name [$cell getPlacementStatus]"
    }
    if {$llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury} {
      lappend misplaced "$name outside the core"
    }
    foreach macro $macros {
      lassign [box_microns [$macro getBBox]] mllx mlly murx mury
      if {$llx < $murx + $macro_halo_x && $urx > $mllx - $macro_halo_x
          && $lly < $mury + $macro_halo_y && $ury > $mlly - $macro_halo_y} {
        lappend misplaced "$name in the keep-out of [$macro getName]"
      }
    }
    foreach box $blockages {
      lassign $box bllx blly burx bury
      if {$llx < $burx && $urx > $bllx && $lly < $bury && $ury > $blly} {
        lappend misplaced "$name on a placement blockage"
      }
    }
    if {$cluster_box eq ""} {
      set cluster_box [list $llx $lly $urx $ury]
    }
    lassign $cluster_box bllx blly burx bury
    set cluster_box [list [expr {min($bllx, $llx)}] [expr {min($blly, $lly)}] [expr {max($burx, $urx)}] [expr {max($bury, $ury)}]]
  }
  lassign $cluster_box bllx blly burx bury
  lappend centers [list [expr {($bllx + $burx) / 2}] [expr {($blly + $bury) / 2}]]
}
# Every input of a cluster on its tie net, every output open, but for the
# spares that an ECO put to use (SPARES_USED), whose inputs must all have
# left the tie net and whose output must drive a net
set used_spares [env_or SPARES_USED {}]
set untied {}
set used_faults {}
set left_per_cluster {}
dict for {cluster members} $spares {
  set left 0
  foreach cell $members {
    if {[lsearch -exact $used_spares [$cell getName]] >= 0} {
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
        if {[$iterm isInputSignal] && ($net eq "NULL" || $net_name eq "spare_${cluster}_low")} {
          lappend used_faults "[$cell getName]/[[$iterm getMTerm] getName] on $net_name"
        }
        if {[$iterm isOutputSignal] && $net eq "NULL"} {
          lappend used_faults "[$cell getName]/[[$iterm getMTerm] getName] drives nothing"
        }
      }
      continue
    }
    if {![string match spare_*_tie [$cell getName]]} {
      incr left
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
      if {[$iterm isInputSignal] && $net_name ne "spare_${cluster}_low"} {
        lappend untied "[$cell getName]/[[$iterm getMTerm] getName] on $net_name"
      }
      if {[$iterm isOutputSignal] && ![string match spare_*_tie [$cell getName]] && $net ne "NULL"} {
        lappend untied "[$cell getName]/[[$iterm getMTerm] getName] drives $net_name"
      }
    }
  }
  lappend left_per_cluster [list $cluster $left]
}
check spare_ties [expr {[llength $untied] == 0 && [dict size $spares] > 0}] \
  "[llength $untied] spare pins off their tie net or driving a net [lrange $untied 0 4]"
if {[llength $used_spares] > 0} {
  set unknown {}
  foreach name $used_spares {
    if {[$block findInst $name] eq "NULL"} {
      lappend unknown $name
    }
  }
  check spares_used [expr {[llength $used_faults] == 0 && [llength $unknown] == 0}] \
    "[llength $used_spares] in use ([lsort $used_spares]), [llength $used_faults] of their pins still tied or open\
 [lrange $used_faults 0 4], unknown [list $unknown]; spare gates and flops left per cluster: $left_per_cluster"
}

check spare_places [expr {[llength $misplaced] == 0 && [dict size $spares] > 0}] \
  "[llength $misplaced] spare cells not fixed, outside the core, in a keep-out or on a blockage [lrange $misplaced 0 4]"

# Spread: points every 1 um along the middle of every row piece, rows
# being cut around the macros' keep-outs already, against the nearest
# cluster centre (Manhattan)
set farthest 0.0
set farthest_point {0 0}
set points 0
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] llx lly urx ury
  set y [expr {($lly + $ury) / 2}]
  set xs {}
  for {set x $llx} {$x < $urx} {set x [expr {$x + 1.0}]} {
    lappend xs $x
  }
  lappend xs $urx
  foreach x $xs {
    set nearest 1e9
    foreach center $centers {
      set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [list $x $y]
    }
    incr points
  }
}
check spare_spread [expr {[llength $centers] > 0 && $farthest <= $spare_reach}] \
  [format "%d row points, the farthest (%.1f, %.1f) is %.1f um from a cluster, reach %.1f um" \
    $points {*}$farthest_point $farthest $spare_reach]

# Scan flops
# Spare flops stay off the chains and out of this count.
set plain {}
set flop_count 0
set spare_flops 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr flop_count
  if {![string match SDF* [$master getName]]} {
    lappend plain "[get_full_name $cell] [$master getName]"
  }
}
check scan_flops [expr {$flop_count > 0 && [llength $plain] == 0}] \
  "$flop_count flops and $spare_flops spare flops left out, [llength $plain] without scan [lrange $plain 0 4]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
