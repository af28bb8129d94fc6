# Scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_count 16
set scan_clocks {clk_axi clk}
set reset_ports {rst_n rst_axi_n}
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_R
set scan_en_inverter INVx2_ASAP7_75t_R

# The lockup latch holds the clk_axi flop's bit while clk_axi is high, so a
# clk flop whose tree arrives late still takes the old bit. RVT is enough at
# the 10 ns shift period.
set lockup_cell DLLx1_ASAP7_75t_R

if {[info exists ::layout_dir]} {
  set scan_dir $::layout_dir
} else {
  set scan_dir [pwd]
}
set chain_map [file join $scan_dir scan_chains.tsv]

source [file join [file dirname [info script]] scan_procs.tcl]

# Chain order through a region that starts and ends near its ports: out
# along the half on the scan input's side and back along the other half
proc there_and_back {items in_point out_point} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set ports_x [expr {([lindex $in_point 0] + [lindex $out_point 0]) / 2}]
  set ports_y [expr {([lindex $in_point 1] + [lindex $out_point 1]) / 2}]

  # ports above or below: halves by x, strips along x; else the transpose
  set transposed [expr {abs($ports_x - $center_x) > abs($ports_y - $center_y)}]
  if {$transposed} {
    set items [lmap item $items {list [lindex $item 0] [lindex $item 2] [lindex $item 1]}]
    set in_point [lreverse $in_point]
    set out_point [lreverse $out_point]
  }
  set sorted [lsort -real -index 1 $items]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  if {[lindex $in_point 0] > [lindex $out_point 0]} {
    lassign [list $high $low] low high
  }
  set ordered [concat [serpentine $low $in_point] [lreverse [serpentine $high $out_point]]]
  if {$transposed} {
    set ordered [lmap item $ordered {list [lindex $item 0] [lindex $item 2] [lindex $item 1]}]
  }
  return $ordered
}

# Scan flops and their clocks
# Falling-edge scan flops would need their own place at a chain's head, and
# the design has none, so one is an error here.
# Spare flops stay off the chains with their pins tied.
set flops {}
set clock_of [dict create]
set first_stages [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "falling-edge scan flop [$inst getName] ($master)"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL" && ![tie_driven $si_net]} {
    error "[$inst getName] has its scan input on [$si_net getName] already"
  }
  lassign [clock_port [[$inst findITerm CLK] getNet]] port inverted
  if {$inverted || $port ni $scan_clocks} {
    error "[$inst getName] is clocked from $port[expr {$inverted ? ", inverted" : ""}]"
  }
  dict set clock_of [$inst getName] $port
  if {[samples_reset $inst]} {
    dict set first_stages [$inst getName] 1
  }
  lappend flops [list [$inst getName] {*}[inst_center $inst]]
}
set flop_count [llength $flops]
puts "Scan flops to stitch: $flop_count, $spare_flops spares left out"
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}
if {[dict size $first_stages] == 0} {
  error "no reset synchroniser found behind [join $reset_ports {, }]"
}
puts "Scan flops: $flop_count, reset synchroniser first stages: [lsort [dict keys $first_stages]]"

# Chain lengths
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$base + ($k < $extra ? 1 : 0)}]
}

# Regions
# Four bands of four chains each, cut by flop count: bands by y, chains by x
# within a band, both in serpentine order, so neighbouring chains touch.
set bands 4
set per_band [expr {$chain_count / $bands}]
set by_y [lsort -real -index 2 $flops]
set regions {}
set next 0
for {set band 0} {$band < $bands} {incr band} {
  set band_size 0
  for {set k [expr {$band * $per_band}]} {$k < ($band + 1) * $per_band} {incr k} {
    incr band_size [lindex $lengths $k]
  }
  set band_flops [lsort -real -index 1 [lrange $by_y $next [expr {$next + $band_size - 1}]]]
  if {$band % 2 == 1} {
    set band_flops [lreverse $band_flops]
  }
  incr next $band_size
  set offset 0
  for {set k [expr {$band * $per_band}]} {$k < ($band + 1) * $per_band} {incr k} {
    set length [lindex $lengths $k]
    lappend regions [lrange $band_flops $offset [expr {$offset + $length - 1}]]
    incr offset $length
  }
}

# Scan ports
proc port_center {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    set box [$::block getDieArea]
  } else {
    set box [[lindex $pins 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each region in turn takes the free port pair nearest its centre
set free_ports {}
for {set k 0} {$k < $chain_count} {incr k} {
  set in_point [port_center "scan_in\[$k\]"]
  set out_point [port_center "scan_out\[$k\]"]
  lappend free_ports [list $k $in_point $out_point]
}
set region_of_chain [dict create]
set region_index 0
foreach region $regions {
  set xs [lmap item $region {lindex $item 1}]
  set ys [lmap item $region {lindex $item 2}]
  set center [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set best -1
  set best_distance 0
  set index 0
  foreach port $free_ports {
    set d [expr {[distance $center [lindex $port 1]] + [distance $center [lindex $port 2]]}]
    if {$best < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  set port [lindex $free_ports $best]
  set free_ports [lreplace $free_ports $best $best]
  dict set region_of_chain [lindex $port 0] [list $region_index {*}[lrange $port 1 2]]
  incr region_index
}

# Chain order
# Inside a chain the clk_axi flops go first and the clk flops after them,
# so a chain changes clock at most once and needs one lockup latch.
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [dict get $region_of_chain $k] region_index in_point out_point
  set ordered [there_and_back [lindex $regions $region_index] $in_point $out_point]
  set chain {}
  foreach clock $scan_clocks {
    set block_flops {}
    foreach item $ordered {
      if {[dict get $clock_of [lindex $item 0]] eq $clock} {
        lappend block_flops $item
      }
    }

    # A synchroniser's first stage must feed a flop of its own clock, never
    # a port or a lockup latch, so it cannot close a clock's run.
    set last [expr {[llength $block_flops] - 1}]
    if {$last >= 0 && [dict exists $first_stages [lindex $block_flops $last 0]]} {
      set swap $last
      while {$swap >= 0 && [dict exists $first_stages [lindex $block_flops $swap 0]]} {
        incr swap -1
      }
      if {$swap < 0} {
        error "chain $k: the $clock flops are all synchroniser first stages"
      }
      set moved [lindex $block_flops $swap]
      set block_flops [linsert [lreplace $block_flops $swap $swap] end $moved]
    }
    lappend chain {*}$block_flops
  }
  lappend chains $chain
}

# Stitching
set tie_nets [dict create]
set lockup_master [$db findMaster $lockup_cell]
if {$lockup_master eq "NULL"} {
  error "no master $lockup_cell"
}
set lockups 0
set total_length 0
set longest_hop 0
set map [open $chain_map w]
puts $map "chain\torder\tinstance\tclock\tkind"
for {set k 0} {$k < $chain_count} {incr k} {
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [new_net "scan_in\[$k\]"]
    $in_port connect $previous_net
  }
  set previous_point [port_center "scan_in\[$k\]"]
  set previous_inst ""
  set previous_clock ""
  set order 0
  foreach item [lindex $chains $k] {
    set name [lindex $item 0]
    set inst [$block findInst $name]
    set point [inst_center $inst]
    set clock [dict get $clock_of $name]

    if {$previous_clock eq "clk_axi" && $clock eq "clk"} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$k]
      place_between $latch $previous_point $point
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [new_net scan_lockup_${k}_q]
      [$latch findITerm Q] connect $previous_net
      puts $map "$k\t$order\tscan_lockup_$k\t$previous_clock\tlockup"
      incr order
      incr lockups
    }

    # The tie net may be kept from repair with dont_touch, which also
    # refuses the disconnection.
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne "NULL"} {
      $old_net setDoNotTouch 0
      $si disconnect
      dict set tie_nets [$old_net getName] 1
    }
    $si connect $previous_net
    puts $map "$k\t$order\t[string map {\\ {}} $name]\t$clock\tflop"
    incr order

    set hop [distance $previous_point $point]
    incr total_length $hop
    set longest_hop [expr {max($longest_hop, $hop)}]
    set previous_net [output_net $inst QN scan_chain_${k}_$order]
    set previous_point $point
    set previous_inst $inst
    set previous_clock $clock
  }

  # The RTL ties the scan outputs low until this point
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set old_name [$old_net getName]
    remove_unloaded $old_net
    set old_net [$block findNet $old_name]
    if {$old_net ne "NULL"} {
      $old_net rename scan_out_tie_$k
    }
  }
  $out_port connect $previous_net
  incr total_length [distance $previous_point [port_center "scan_out\[$k\]"]]
}
close $map
foreach name [dict keys $tie_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}

puts [format "Scan chains: %d, %d to %d flops, %d lockup latches, %.0f um of chain, longest hop %.1f um, map %s" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups \
  [expr {double($total_length) / $dbu}] [expr {double($longest_hop) / $dbu}] $chain_map]

# Test enable trees
# Every clock gate must be open in shift, but synthesis ties SE low on the
# gates that it infers from register enables. Those take the test enable
# of the clock gate wrappers (scan_en or test_mode) here.
proc repeater_root {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[single_input $inst] eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[single_input $inst] getNet]
  }
  return [list $net $inverted]
}

# Spare clock gates keep their test enable on the spare tie net.
set test_en_roots [dict create]
set tied_gates {}
set spare_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_gates
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [tie_driven $net]} {
    lappend tied_gates $inst
    continue
  }
  lassign [repeater_root $net] root inverted
  if {$inverted} {
    error "clock gate [$inst getName] takes its test enable inverted"
  }
  dict set test_en_roots [$root getName] $root
}
if {[dict size $test_en_roots] != 1} {
  error "clock gate test enables from [dict size $test_en_roots] sources: [dict keys $test_en_roots]"
}
set test_en [lindex [dict values $test_en_roots] 0]
set tie_nets [dict create]
foreach inst $tied_gates {
  set se [$inst findITerm SE]
  set old_net [$se getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    $se disconnect
    dict set tie_nets [$old_net getName] 1
  }
  $se connect $test_en
}
foreach name [dict keys $tie_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
puts "Clock gates: [llength $tied_gates] of their test enables tied low, now on [$test_en getName], $spare_gates spares left tied"

# Each tree is rebuilt from its loads: grouped by location, each group
# behind one buffer at its centre, level by level until the root drives
# few enough. Timing-driven placement may have buffered the nets already,
# with buffers and inverter pairs, so those go first. Loads that take the
# signal inverted share one new inverter.
proc buffer_tree {root prefix} {
  global block db scan_en_buffer scan_en_inverter scan_en_fanout

  set leaves {}
  set inverted_leaves {}
  set old_repeaters {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[single_input $inst] ne "" && [regexp {^(BUF|INV)} $master -> kind]
          && [llength [[output_of $inst] getBTerms]] == 0} {
        lappend old_repeaters $inst
        lappend pending [list [output_of $inst] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      } elseif {$inverted} {
        lappend inverted_leaves $iterm
      } else {
        lappend leaves $iterm
      }
    }
  }
  foreach inst $old_repeaters {
    set net [output_of $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $leaves {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  if {[llength $inverted_leaves] > 0} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_en_inverter] ${prefix}_inverter]
    set first [inst_center [[lindex $inverted_leaves 0] getInst]]
    place_between $inverter $first $first
    [$inverter findITerm A] connect $root
    set net [new_net ${prefix}_inverted]
    [$inverter findITerm Y] connect $net
    foreach iterm $inverted_leaves {
      $iterm disconnect
      $iterm connect $net
    }
  }

  set buffer_master [$db findMaster $scan_en_buffer]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[inst_center [$iterm getInst]]]
    }
  }
  set depth 0
  set buffers 0
  while {[llength $loads] > $scan_en_fanout} {
    incr depth
    set ordered [serpentine $loads]
    set next_loads {}
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_en_fanout} {
      set group [lrange $ordered $first [expr {$first + $scan_en_fanout - 1}]]
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set center [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_${depth}_$buffers]
      place_between $buffer $center $center
      set net [new_net ${prefix}_${depth}_$buffers]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      set input [$buffer findITerm A]
      $input connect $root
      lappend next_loads [list $input {*}$center]
      incr buffers
    }
    set loads $next_loads
  }
  puts "$prefix tree: $buffers buffers ($scan_en_buffer) in $depth levels, at most $scan_en_fanout loads a net,\
    [llength $loads] on the root, [llength $old_repeaters] repeaters of placement removed,\
    [llength $inverted_leaves] loads inverted"
}

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "no port scan_en, or nothing on it"
}
buffer_tree [$scan_en_port getNet] scan_en
buffer_tree $test_en test_en

global_connect
