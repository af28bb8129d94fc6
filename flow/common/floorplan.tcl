source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

read_libraries $timing_corner
read_verilog $netlist
link_design $design
read_constraints $func_sdc

set block [ord::get_db_block]
set db [ord::get_db]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cell and macro area
# Every flop becomes a scan flop of its Vt before placement, so flops count
# at that size and placement starts at the planned utilisation.
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [[sta::sta_to_db_inst $cell] getName] 1
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set scan_swaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros [$inst getName]
    continue
  }
  if {[dict exists $flops [$inst getName]] && ![string match SDF* [$master getName]]} {
    incr scan_swaps
    regexp {_ASAP7_75t_\w+$} [$master getName] vt_suffix
    set master [$db findMaster SDFHx1$vt_suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "Cells %.1f um2 (%d flops at scan size), macros %.1f um2 (%d)" \
  $cell_area $scan_swaps $macro_area [llength $macros]]

# Outline
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilisation %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers

# Macro groups
set macros [lsort -dictionary $macros]
set cache_macros [lsearch -all -inline -regexp $macros {^u_cache[./]}]
set store_macros [lsearch -all -inline -regexp $macros {^u_tnl[./]u_bank}]
set poly_a_macros [lsearch -all -inline -regexp $macros {^u_clip[./]u_poly_a}]
set poly_b_macros [lsearch -all -inline -regexp $macros {^u_clip[./]u_poly_b}]
set fifo_macros [lsearch -all -inline -regexp $macros {^u_fifo[./]}]
foreach {group count} {cache_macros 5 store_macros 2 poly_a_macros 5 poly_b_macros 5 fifo_macros 4} {
  if {[llength [set $group]] != $count} {
    error "$group: expected $count macros, found [llength [set $group]]"
  }
}
if {[llength $macros] != 21} {
  error "expected 21 macros, found [llength $macros]"
}

# Macros stand in facing pairs, MY then R0, so that their pin edges face a
# channel between them; the next pair stands back to back with the last.
# Rows stack upwards. Each channel gets a soft blockage so that global
# placement leaves it to the hold buffers at the pins.
proc place_bank {names x y columns} {
  set block [ord::get_db_block]
  set top $y
  set right $x
  set index 0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set bottom [expr {$y + $row * [snap_up $height $::macro_grid_y]}]
    if {$column == 0} {
      set left $x
    }
    set right [expr {max($right, $left + $width)}]
    if {$column % 2 == 0} {
      place_macro -macro_name $name -location [list $left $bottom] -orientation MY -exact
      set channel_left [expr {$left + $width}]
      set left [snap_up [expr {$left + $width + $::channel_width}] $::macro_grid_x]
    } else {
      place_macro -macro_name $name -location [list $left $bottom] -orientation R0 -exact
      create_blockage -soft -region [list $channel_left $bottom $left [expr {$bottom + $height}]]
      set left [snap_up [expr {$left + $width}] $::macro_grid_x]
    }
    set top [expr {max($top, $bottom + $height)}]
    incr index
  }
  return [list $right $top]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The block places its macros from its data flow
source [file join $block_dir floorplan.tcl]

foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pins
# The clock enters at the middle of the north edge. The streams use the
# west and east edges above the macros, and scan takes the widest stretch
# of the south edge that no macro backs onto.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

set margin [expr {$channel_width / 2}]
set pin_regions [dict create control top:*]
dict set pin_regions vin left:[expr {$cache_top + $margin}]-$core_ury
if {$core_ury - $fifo_top > $fifo_bottom - $core_lly} {
  dict set pin_regions vout right:[expr {$fifo_top + $margin}]-$core_ury
} else {
  dict set pin_regions vout right:$core_lly-[expr {$fifo_bottom - $margin}]
}

set edges [list $core_llx $core_llx]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $core_lly + $macro_grid_y} {
    lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }
}
lappend edges $core_urx $core_urx
set edges [lsort -real $edges]
set gap 0
for {set i 1} {$i < [llength $edges] - 1} {incr i 2} {
  set left [lindex $edges $i]
  set right [lindex $edges [expr {$i + 1}]]
  if {$right - $left > $gap} {
    set gap [expr {$right - $left}]
    dict set pin_regions scan [format "bottom:%.3f-%.3f" [expr {$left + 1}] [expr {$right - 1}]]
  }
}

# Every interface keeps its pins side by side in name order, unread pins
# included. Outside a group the placer leaves a pin without a sink in any
# free slot of its edge, far from the rest of its bus.
foreach {group edge patterns} $pin_groups {
  set names [port_names $patterns]
  set_io_pin_constraint -region [dict get $pin_regions $group] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_pitch

# Taps
# Rows are cut around each macro by its keep-out, which is also what keeps
# standard cells off the macro edges.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so the top straps land on the M5 straps
# through stacked vias, which leaves M7 to the signals. The M8 straps lie
# between the M6 pairs so that the stacks' M6 pads clear them. Cuts above
# M5 need more room than pdngen leaves by default (V6 and V7 spacing, and
# the M8 to M9 arrays).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage floorplan
report_design_area
