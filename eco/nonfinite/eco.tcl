# Release 1.2 ECO on the routed 1.1 database: the non-finite report

source [file join [file dirname [info script]] .. .. flow geometry_engine setup.tcl]

set ::clock_tree_built 1
set base_db [env_or BASE_DB [file join $build_dir layout final.odb]]
read_corner_libraries $final_corners
read_db $base_db
read_constraints $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use [get_lib_cells */$repair_dont_use]

# The router follows every edit from here
remove_fillers
global_route -start_incremental

# Queries
# Names in the database keep the netlist's escapes; queries use the plain
# form, and each one must find exactly what it asks for.
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}

proc register {name} {
  set pattern "[string map {\[ \\[ \] \\] * \\* ? \\?} $name]\$_*"
  set found [dict filter $::plain_names key $pattern]
  if {[dict size $found] != 1} {
    error "ECO query: register $name matches [dict size $found] instances"
  }
  return [lindex [dict values $found] 0]
}

proc instance {name} {
  if {![dict exists $::plain_names $name]} {
    error "ECO query: instance $name is not in the design"
  }
  return [dict get $::plain_names $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO query: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc qn {name} {
  return [pin_net [register $name] QN]
}

# New cells and nets
# Every new object carries the ECO's prefix, so that the reports and the
# hold repair can tell it from the 1.1 design.
set eco_prefix eco12_
set new_cells {}
set touched_nets [dict create]
set pending_nets [dict create]

proc new_net {name} {
  set net [odb::dbNet_create $::block $::eco_prefix$name]
  if {$net eq "NULL"} {
    error "ECO: net $::eco_prefix$name exists already"
  }
  return $net
}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
  dict set ::pending_nets [$net getName] $net
}

proc new_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name exists already"
  }
  lappend ::new_cells $inst
  dict set ::plain_names [string map {\\ {}} $name] $inst
  return $inst
}

# The net that a pin leaves keeps its wires to the old pin, so it is
# routed again as well.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# One gate: inputs in pin order A, B, C, D, the output on Y
proc gate {master name args} {
  set inst [new_inst $master $::eco_prefix$name]
  foreach pin {A B C D} net $args {
    if {$net ne ""} {
      connect $inst $pin $net
    }
  }
  set out [new_net ${name}_out]
  connect $inst Y $out
  return $out
}

# Clipper pulse
# LOAD_HOLD is 2, EMIT_IDLE is 0: a triangle that is not finite leaves the
# loader when it is dropped (no draw end) or handed on with the emitter free.
set emitter_free [gate AND2x2_ASAP7_75t_R emitter_free [qn u_clip.emit_state\[0\]] [qn u_clip.emit_state\[1\]]]
set leaves [gate OR2x2_ASAP7_75t_R hold_leaves [qn u_clip.load_draw_end] $emitter_free]
set held [gate NOR2x1_ASAP7_75t_R held_nonfinite [qn u_clip.code_not_finite] [qn u_clip.load_state\[1\]]]
set pulse [gate AND3x1_ASAP7_75t_R nonfinite_reject $held [qn u_clip.load_state\[0\]] $leaves]

# Synchronised resets, inverted
set core_reset_n [qn u_ctrl.u_core_reset.rst]
set axi_reset_n [qn u_ctrl.u_axi_reset.rst]

# New registers
# Flops go in as scan flops with their synthesised names; D, clock, scan
# input and enable are connected below.
proc new_flop {name output} {
  set inst [new_inst SDFHx1_ASAP7_75t_R $name]
  connect $inst QN [new_net $output]
  return $inst
}

set nonfinite_q [new_flop {u_ctrl.nonfinite_q$_DFF_P_} nonfinite_qn]
set irq_status [new_flop {u_ctrl.irq_status\[2\]$_DFF_P_} irq_status2_qn]
set irq_enable [new_flop {u_ctrl.irq_enable\[2\]$_DFFE_PP_} irq_enable2_qn]
set count {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend count [new_flop "u_ctrl.nonfinite_count\\\[$bit\\\]\$_DFFE_PP_" count${bit}_qn]
}

set nonfinite_qn [pin_net $nonfinite_q QN]
set irq_status_qn [pin_net $irq_status QN]
set irq_enable_qn [pin_net $irq_enable QN]
set nonfinite [gate INVx1_ASAP7_75t_R nonfinite $nonfinite_qn]

# nonfinite_q <= ~rst & pulse
connect $nonfinite_q D [gate AND2x2_ASAP7_75t_R nonfinite_d $pulse $core_reset_n]

# Word decode on the AXI request, bits 9:3 zero
set request_word {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend request_word [qn u_ctrl.request_word\[$bit\]]
}
set high_zero_a [gate AND4x1_ASAP7_75t_R word_high_a {*}[lrange $request_word 6 9]]
set high_zero_b [gate AND3x1_ASAP7_75t_R word_high_b {*}[lrange $request_word 3 5]]
set high_zero [gate AND2x2_ASAP7_75t_R word_high_zero $high_zero_a $high_zero_b]
set word0_n [lindex $request_word 0]
set word1_n [lindex $request_word 1]
set word2_n [lindex $request_word 2]
set word0 [gate INVx1_ASAP7_75t_R word0 $word0_n]
set word1 [gate INVx1_ASAP7_75t_R word1 $word1_n]
set word2 [gate INVx1_ASAP7_75t_R word2 $word2_n]
set is_id [gate AND4x1_ASAP7_75t_R word_is_id $high_zero $word2_n $word1_n $word0_n]
set is_irq_status [gate AND4x1_ASAP7_75t_R word_is_irq_status $high_zero $word2_n $word1 $word0]
set is_irq_enable [gate AND4x1_ASAP7_75t_R word_is_irq_enable $high_zero $word2 $word1_n $word0_n]
set is_count [gate AND4x1_ASAP7_75t_R word_is_count $high_zero $word2 $word1 $word0_n]

# Core side takes a request: core_state is CORE_IDLE (0) and request is high
set request [gate INVx1_ASAP7_75t_R request [qn u_ctrl.request]]
set take [gate AND3x1_ASAP7_75t_R core_take [qn u_ctrl.core_state\[0\]] [qn u_ctrl.core_state\[1\]] $request]
set read_id_n [gate NAND2x1_ASAP7_75t_R read_id_n $take $is_id]
set read_id [gate INVx1_ASAP7_75t_R read_id $read_id_n]
set read_status_n [gate NAND2x1_ASAP7_75t_R read_irq_status_n $take $is_irq_status]
set read_count_n [gate NAND2x2_ASAP7_75t_R read_count_n $take $is_count]

# irq_status[2] <= ~rst & (irq_status[2] & ~clear | nonfinite_q)
# A write of IRQ_STATUS with byte 0 and bit 2 set clears it.
set write [gate INVx1_ASAP7_75t_R request_we [qn u_ctrl.request_we]]
set wdata2 [gate INVx1_ASAP7_75t_R request_wdata2 [qn u_ctrl.request_wdata\[2\]]]
set strobe0 [gate INVx1_ASAP7_75t_R request_wstrb0 [qn u_ctrl.request_wstrb\[0\]]]
set clear_write [gate AND3x1_ASAP7_75t_R irq_clear_write $take $is_irq_status $write]
set clear_n [gate NAND3x1_ASAP7_75t_R irq_clear_n $clear_write $strobe0 $wdata2]
set status_kept [gate NOR2x1_ASAP7_75t_R irq_status_kept $irq_status_qn [gate INVx1_ASAP7_75t_R irq_clear $clear_n]]
set status_next [gate OR2x2_ASAP7_75t_R irq_status_next $status_kept $nonfinite]
connect $irq_status D [gate AND2x2_ASAP7_75t_R irq_status_d $status_next $core_reset_n]

# Complex gates name their pins A1, A2, B1, B2
proc complex_gate {master name a1 a2 b1 b2} {
  set inst [new_inst $master $::eco_prefix$name]
  foreach pin {A1 A2 B1 B2} net [list $a1 $a2 $b1 $b2] {
    connect $inst $pin $net
  }
  set out [new_net ${name}_out]
  connect $inst Y $out
  return $out
}

# ~((a1 | a2) & (b1 | b2))
proc oai22 {name a1 a2 b1 b2} {
  return [complex_gate OAI22x1_ASAP7_75t_R $name $a1 $a2 $b1 $b2]
}

# Counter
# ones_n[i] is the OR of QN[0..i], built as a Sklansky tree four gates
# deep, since a ripple of 15 gates misses the period at SS. It is low when
# every bit up to i is 1. The count steps on nonfinite_q unless it is
# 0xFFFF, and clears on core reset. With several corners loaded, the fast
# corner's XOR and XNOR arcs are passed by on reading, so the sum bit is an
# OAI22, which hold repair can time: q ^ t = ~((q | ~t) & (~q | t)).
set count_qn [lmap flop $count {pin_net $flop QN}]
set ones_n $count_qn
for {set span 1} {$span < 16} {set span [expr {2 * $span}]} {
  set level $ones_n
  for {set bit 0} {$bit < 16} {incr bit} {
    if {($bit / $span) % 2 == 1} {
      set lower [expr {($bit / $span) * $span - 1}]
      lset level $bit [gate OR2x2_ASAP7_75t_R count_prefix${span}_$bit [lindex $ones_n $bit] [lindex $ones_n $lower]]
    }
  }
  set ones_n $level
}

# Each half of the count gets its own step enable, for the fanout
set step_n [list \
  [gate NAND2x2_ASAP7_75t_R count_step_low_n $nonfinite [lindex $ones_n 15]] \
  [gate NAND2x2_ASAP7_75t_R count_step_high_n $nonfinite [lindex $ones_n 15]]]
for {set bit 0} {$bit < 16} {incr bit} {
  set step [lindex $step_n [expr {$bit / 8}]]
  if {$bit == 0} {
    set toggle [gate INVx1_ASAP7_75t_R count_toggle0 $step]
    set toggle_n $step
  } else {
    set carry_n [lindex $ones_n [expr {$bit - 1}]]
    set toggle [gate NOR2x1_ASAP7_75t_R count_toggle$bit $step $carry_n]
    set toggle_n [gate OR2x2_ASAP7_75t_R count_toggle_n$bit $step $carry_n]
  }
  set value [gate INVx1_ASAP7_75t_R count_value$bit [lindex $count_qn $bit]]
  set next [oai22 count_next$bit $value $toggle_n [lindex $count_qn $bit] $toggle]
  connect [lindex $count $bit] D [gate AND2x2_ASAP7_75t_R count_d$bit $next $core_reset_n]
}

# Read data into core_rdata
# In 1.1 word 0x006 and bit 2 of word 0x003 read 0, and ID reads 0x47450001,
# so each new term joins the old D by an OR, and ID bit 0 is masked off.
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [register u_ctrl.core_rdata\[$bit\]]
  set old [pin_net $flop D]
  set terms [list $old [gate NOR2x1_ASAP7_75t_R read_count$bit $read_count_n [lindex $count_qn $bit]]]
  if {$bit == 1} {
    lappend terms $read_id
  }
  if {$bit == 2} {
    lappend terms [gate NOR2x1_ASAP7_75t_R read_irq_status2 $read_status_n $irq_status_qn]
  }
  set master [expr {[llength $terms] == 3 ? "OR3x1_ASAP7_75t_R" : "OR2x2_ASAP7_75t_R"}]
  set merged [gate $master core_rdata_d$bit {*}$terms]
  if {$bit == 0} {
    set merged [gate AND2x2_ASAP7_75t_R core_rdata_id0 $merged $read_id_n]
  }
  connect $flop D $merged
}

# AXI side: irq_enable[2], its read, and sts_irq
# AXI_DECODE is 4. In AXI_DECODE an access to IRQ_ENABLE, while the core is
# out of reset, loads rdata_q with the enables and a write with byte 0 loads
# the enables. The AXI reset stops both and clears the enables.
set decode [gate AND3x1_ASAP7_75t_R axi_decode [qn u_ctrl.axi_state\[0\]] [qn u_ctrl.axi_state\[1\]] \
  [gate INVx1_ASAP7_75t_R axi_state2 [qn u_ctrl.axi_state\[2\]]]]
set enable_access [gate AND4x1_ASAP7_75t_R irq_enable_access $decode $core_reset_n $axi_reset_n $is_irq_enable]
set enable_write [gate AND3x1_ASAP7_75t_R irq_enable_write $enable_access $write $strobe0]
set enable_kept [gate INVx1_ASAP7_75t_R irq_enable_kept $enable_write]
set enable_held [gate INVx1_ASAP7_75t_R irq_enable_held $irq_enable_qn]

set enable_next [complex_gate AO22x1_ASAP7_75t_R irq_enable_next $enable_write $wdata2 $enable_kept $enable_held]
connect $irq_enable D [gate AND2x2_ASAP7_75t_R irq_enable_d $enable_next $axi_reset_n]

set flop [register u_ctrl.rdata_q\[2\]]
set read_enable [gate AND2x2_ASAP7_75t_R read_irq_enable2 $enable_access $enable_held]
connect $flop D [gate OR2x2_ASAP7_75t_R rdata_q_d2 [pin_net $flop D] $read_enable]

set flop [register u_ctrl.sts_irq_q]
set irq2 [gate NOR2x1_ASAP7_75t_R sts_irq2 $irq_status_qn $irq_enable_qn]
connect $flop D [gate OR2x2_ASAP7_75t_R sts_irq_d [pin_net $flop D] $irq2]

# Register gate enable: the old enable or nonfinite_q
set gate_cell [instance u_ctrl.u_register_gate.u_icg]
connect $gate_cell ENA [gate OR2x2_ASAP7_75t_R register_enable [pin_net $gate_cell ENA] $nonfinite]

# Clock leaves and chains
# A new flop takes the leaf net of its anchor, a 1.1 register behind the
# same clock gate, and starts at the anchor's place. In the chains it goes
# directly behind the flop nearest to the anchor that has the same clock,
# is followed by another flop and sits on one of the shortest chains, so
# that the chains stay within one flop of each other. It takes that flop's
# scan enable and its link to the next flop.
set base_chains [env_or BASE_CHAINS [file join $build_dir layout scan_chains_cts.tsv]]
set chain_rows {}
set handle [open $base_chains]
gets $handle header
if {$header ne "chain\torder\tinstance\tclock\tkind"} {
  error "ECO: $base_chains has an unknown header"
}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain order name clock kind
  lappend chain_rows [list $chain $order $name $clock $kind]
}
close $handle
set chain_rows [lsort -integer -index 1 [lsort -integer -index 0 $chain_rows]]

set chains [dict create]
set flop_count [dict create]
foreach row $chain_rows {
  lassign $row chain order name clock kind
  dict lappend chains $chain [list $name $clock $kind]
  if {$kind eq "flop"} {
    dict incr flop_count $chain
  }
}
if {[dict size $chains] != 16} {
  error "ECO: $base_chains holds [dict size $chains] chains"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Candidates: flops followed by a flop in their chain
set candidates {}
dict for {chain elements} $chains {
  for {set index 0} {$index < [llength $elements] - 1} {incr index} {
    lassign [lindex $elements $index] name clock kind
    lassign [lindex $elements [expr {$index + 1}]] next_name next_clock next_kind
    if {$kind eq "flop" && $next_kind eq "flop"} {
      lappend candidates [list $chain $name $clock $next_name [location [instance $name]]]
    }
  }
}

# Clock gate or port behind a clock net, through buffers and inverters
proc clock_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      error "ECO: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [string map {\\ {}} [$inst getName]]
    }
    set net [pin_net $inst A]
  }
}

set register_gate u_ctrl.u_register_gate.u_icg
set source [clock_source [pin_net [instance $register_gate] CLK]]
if {$source ne "port clk"} {
  error "ECO: $register_gate is clocked from $source, not from the clk port"
}

# New flop, anchor, clock and the gate or port behind the anchor's leaf,
# the AXI flop first: every clk_axi flop is on one chain
set placements [list \
  $irq_enable u_ctrl.irq_enable\[1\] clk_axi "port clk_axi" \
  $nonfinite_q u_ctrl.irq_status\[1\] clk "port clk" \
  $irq_status u_ctrl.irq_status\[1\] clk "port clk"]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend placements [lindex $count $bit] u_ctrl.core_rdata\[$bit\] clk $register_gate
}

set inserted {}
foreach {flop anchor_name flop_clock gate_expected} $placements {
  set anchor [register $anchor_name]
  set source [clock_source [pin_net $anchor CLK]]
  if {$source ne $gate_expected} {
    error "ECO: $anchor_name is clocked from $source, not from $gate_expected"
  }
  set anchor_point [location $anchor]
  set shortest [tcl::mathfunc::min {*}[dict values $flop_count]]

  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate chain name clock next_name point
    if {$clock ne $flop_clock || [dict get $flop_count $chain] != $shortest} {
      continue
    }
    set distance [distance $point $anchor_point]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no $flop_clock chain neighbour for [$flop getName] on the shortest chains"
  }
  lassign $best chain name clock next_name point
  set neighbour [instance $name]
  set next [instance $next_name]

  connect $flop CLK [pin_net $anchor CLK]
  connect $flop SE [pin_net $neighbour SE]
  connect $flop SI [pin_net $next SI]
  connect $next SI [pin_net $flop QN]
  $flop setLocation {*}$anchor_point
  $flop setPlacementStatus PLACED

  # The new flop now comes between the neighbour and the next flop
  set flop_name [string map {\\ {}} [$flop getName]]
  set at [lsearch -exact -index 1 $candidates $name]
  set candidates [lreplace $candidates $at $at [list $chain $name $clock $flop_name $point] \
    [list $chain $flop_name $clock $next_name $anchor_point]]
  lappend inserted $flop_name
  dict incr flop_count $chain
  set elements [dict get $chains $chain]
  set at [lsearch -exact -index 0 $elements $name]
  dict set chains $chain [linsert $elements [expr {$at + 1}] [list $flop_name $clock flop]]
  puts [format "ECO chain: %s on chain %d after %s, %.1f um from %s" $flop_name $chain $name \
    [expr {$best_distance / 1000.0}] $anchor_name]
}

# Chain maps of the ECO layout, in the form of the tree stage's
set handle [open [file join $layout_dir scan_chains_cts.tsv] w]
puts $handle "chain\torder\tinstance\tclock\tkind"
dict for {chain elements} $chains {
  set order 0
  foreach element $elements {
    lassign $element name clock kind
    puts $handle "$chain\t$order\t$name\t$clock\t$kind"
    incr order
  }
}
close $handle
file copy -force [file join $layout_dir scan_chains_cts.tsv] [file join $layout_dir scan_chains.tsv]

# Placement of the logic
# Each gate starts at the mean of the cells on its nets, flops first; the
# placer then moves only the new cells into free sites.
proc net_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [location $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set centre [net_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

# Legalisation, standing cells locked
set standing {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
global_connect
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

proc reroute {} {
  set count 0
  dict for {name net} $::pending_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  set ::pending_nets [dict create]
  return $count
}
puts "ECO: [llength $new_cells] cells added, [reroute] nets to route again"
global_route -end_incremental -congestion_report_file [file join $report_dir eco_nonfinite.congestion.rpt]
filler_placement $filler_cells
global_connect
check_placement

proc route_touched {round} {
  set drc_report [file join $::report_dir eco_nonfinite_$round.drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1 {*}$::route_options
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "Router violations: $violations"
  if {$violations > 0} {
    save_stage eco
    error "$violations router violations left, see $drc_report"
  }
}
route_touched 0
save_stage eco

# Parasitics of the routed wires
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  set spef [file join $::layout_dir $name.spef]
  write_spef $spef
  foreach corner $::final_corners {
    read_spef -corner $corner $spef
  }
}

# Repair of the new paths
# Every net and cell of 1.1 is held, but for the nets that the ECO made or
# rewired, clock nets aside. Repairs can then buffer only the new paths.
proc hold_standing {} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst [$::block getInsts] {
    if {[string match $::eco_prefix* [$inst getName]] || [lsearch -exact $::new_cells $inst] >= 0} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
  dict for {name net} $::touched_nets {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* $name] && ![string match clknet* $name]} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}

proc release_standing {} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

proc worst {} {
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

extract_routed eco_nonfinite_0
report_corner_summary eco_nonfinite_0 $timing_corner $hold_corner
set found [worst]
puts "ECO found: $found"

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[dict get $found setup] >= 0 && [dict get $found hold] >= $eco_hold_margin
      && [dict get $found slew] == 0 && [dict get $found capacitance] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set before [instance_names]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
    hold_standing
  if {[dict get $found slew] > 0 || [dict get $found capacitance] > 0} {
    unset_case_analysis [get_ports $test_ports]
    repair_design -slew_margin $repair_slew_margin
    read_sdc $func_sdc
  }
  if {[dict get $found setup] < 0} {
    repair_timing -setup
  }
  if {[dict get $found hold] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
  }
  release_standing

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      lappend new_cells $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "Hold buffers: [new_buffers $before] added in ECO round $round"
  set standing {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
  }
  puts "ECO round $round: [llength $changed] cells new or resized, [reroute] nets to route again"
  global_route -end_incremental -congestion_report_file [file join $report_dir eco_nonfinite_$round.congestion.rpt]
  filler_placement $filler_cells
  global_connect
  check_placement
  route_touched $round
  extract_routed eco_nonfinite_$round
  report_corner_summary eco_nonfinite_$round $timing_corner $hold_corner
  set found [worst]
  puts "ECO round $round left: $found"
}

# Summary of the edit
set added 0
foreach inst $new_cells {
  incr added
}
puts "ECO: $added cells added, [dict size $touched_nets] nets routed again"
report_design_area
save_stage eco
save_stage final
