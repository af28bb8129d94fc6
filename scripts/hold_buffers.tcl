# Hold buffers of a routed layout, split by the kind of endpoint they serve (make hold-buffers)

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set corner [env_or HOLD_CORNER $hold_corner]
set def_file [env_or HOLD_DEF [file join $layout_dir final.def]]
set spef_file [env_or HOLD_SPEF [file join $spef_dir $corner.spef]]
set table_file [env_or HOLD_REPORT [file join $report_dir hold_buffers.rpt]]
set detail_file [file rootname $table_file]_buffers.tsv
set inputs [list $def_file]
if {$spef_file ne "estimate"} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "hold_buffers: no $file"
    exit 1
  }
}

# Parasitics go in ahead of the constraints, so that the port budgets are
# set against the same tree. HOLD_SPEF=estimate times an earlier stage on
# placement estimates, as the flow does there.
read_libraries $corner
read_def $def_file
if {$spef_file eq "estimate"} {
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold buffers
# Hold repair names its buffers hold<N> at the top of the netlist, and so
# does the hold part of setup repair.
set buffers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    puts "hold_buffers: [$inst getName] is a $master, not a buffer"
    exit 1
  }
  dict set buffers [$inst getName] $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins that a chain of hold buffers drives, past its last buffer
proc chain_ends {inst} {
  if {[dict exists $::chain_ends [$inst getName]]} {
    return [dict get $::chain_ends [$inst getName]]
  }
  set ends {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $::buffers [[$iterm getInst] getName]]} {
        lappend ends {*}[chain_ends [$iterm getInst]]
      } else {
        lappend ends [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port $bterm]
    }
  }
  set ends [lsort -unique $ends]
  dict set ::chain_ends [$inst getName] $ends
  return $ends
}
set chain_ends [dict create]

# Timing endpoints behind a pin: the pin itself on a register, a clock gate
# or a macro, else whatever the logic behind it reaches
proc endpoints {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return [list [$object getName]]
  }
  set key [iterm_name $object]
  if {[dict exists $::endpoint_cache $key]} {
    return [dict get $::endpoint_cache $key]
  }
  set found {}
  set seen [dict create]
  set pending [list $object]
  while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend found [iterm_name $iterm]
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && ![dict exists $seen [iterm_name $load]]} {
          dict set seen [iterm_name $load] 1
          lappend pending $load
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::endpoint_cache $key $found
  return $found
}
set endpoint_cache [dict create]

# Endpoint classes
# Macro inputs go by their unit, whatever launches them. Other endpoints go
# by the clocks at both ends of their worst hold path, and by the pin.
set macro_groups {
  {u_cache.*} {cache macros}
  {u_tnl.*} {constant store macros}
  {u_clip.u_poly_*} {polygon buffer macros}
  {u_fifo.*} {output FIFO macros}
}

proc endpoint_class {endpoint start_port start_clock end_clock} {
  if {[llength [get_ports -quiet $endpoint]] > 0} {
    return "flop to output port"
  }
  set pin [get_pins $endpoint]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $::macro_cells} {
    foreach {pattern name} $::macro_groups {
      if {[string match $pattern [get_full_name $cell]]} {
        return $name
      }
    }
    return unclassified
  }
  if {$start_port} {
    return "input port to flop"
  }
  if {$start_clock eq "" || $end_clock eq ""} {
    return unclassified
  }
  if {$start_clock ne $end_clock} {
    return "$start_clock to $end_clock crossing"
  }
  if {[string match ICG* $master]} {
    return "$end_clock clock gate enable"
  }
  switch [get_property $pin lib_pin_name] {
    D {return "$end_clock flop to flop, data"}
    SI {return "$end_clock flop to flop, scan input"}
  }
  return unclassified
}

proc endpoint_object {endpoint} {
  if {[llength [get_ports -quiet $endpoint]] > 0} {
    return [get_ports $endpoint]
  }
  return [get_pins $endpoint]
}

# Worst hold path to an endpoint: its clocks from the path, and from its
# report the launch and capture latency, uncertainty, pessimism removed,
# library hold time (or output delay), the delay of hold buffers on it and
# the slack, all in ps
proc path_figures {endpoint} {
  set object [endpoint_object $endpoint]
  set path [find_timing_paths -path_delay min -to $object]
  if {[llength $path] != 1} {
    return {}
  }
  set start [get_property $path startpoint]
  set figures [dict create start [get_full_name $start] \
    start_port [expr {[llength [get_ports -quiet [get_full_name $start]]] > 0}] \
    start_clock "" end_clock "" latency {} uncertainty 0 pessimism 0 hold 0 buffer_delay 0 buffers 0]
  foreach {key property} {start_clock startpoint_clock end_clock endpoint_clock} {
    set clock [get_property $path $property]
    if {$clock ne "NULL" && $clock ne ""} {
      dict set figures $key [get_name $clock]
    }
  }
  set number {(-?[0-9.]+)}
  with_output_to_variable text [list report_checks -path_delay min -to $object -format full -digits 3]
  foreach line [split $text \n] {
    if {[regexp "^\\s*$number\\s+$number\\s+clock network delay" $line -> delay]} {
      dict lappend figures latency $delay
    } elseif {[regexp "^\\s*$number\\s+$number\\s+(inter-)?clock uncertainty" $line -> delay]} {
      dict set figures uncertainty $delay
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> delay]} {
      dict set figures pessimism $delay
    } elseif {[regexp "^\\s*$number\\s+$number\\s+(library hold time|output external delay)" $line -> delay]} {
      dict set figures hold $delay
    } elseif {[regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+hold\[0-9\]+/Y " $line -> delay]} {
      dict set figures buffer_delay [expr {[dict get $figures buffer_delay] + $delay}]
      dict incr figures buffers
    } elseif {[regexp "^\\s*$number\\s+slack" $line -> slack]} {
      dict set figures slack $slack
    }
  }
  if {![dict exists $figures slack]} {
    error "no slack in the hold report of $endpoint"
  }
  return $figures
}

# Split
# A buffer belongs to the class of the endpoint with the least hold slack
# among those its chain feeds.
set classes [dict create]
set buffer_rows {}
set endpoint_figures [dict create]
set deciding [dict create]
dict for {name inst} $buffers {
  set fed {}
  foreach end [chain_ends $inst] {
    lappend fed {*}[endpoints $end]
  }
  set fed [lsort -unique $fed]
  set class unclassified
  set worst ""
  set worst_slack 1e30
  set fed_classes {}
  foreach endpoint $fed {
    if {![dict exists $endpoint_figures $endpoint]} {
      set figures [path_figures $endpoint]
      if {[llength $figures] == 0} {
        set figures [dict create class unclassified slack 1e30]
      } else {
        dict set figures class [endpoint_class $endpoint [dict get $figures start_port] \
          [dict get $figures start_clock] [dict get $figures end_clock]]
      }
      dict set endpoint_figures $endpoint $figures
    }
    set figures [dict get $endpoint_figures $endpoint]
    lappend fed_classes [dict get $figures class]
    if {$worst eq "" || [dict get $figures slack] < $worst_slack} {
      set worst $endpoint
      set worst_slack [dict get $figures slack]
      set class [dict get $figures class]
    }
  }
  set fed_classes [lsort -unique $fed_classes]
  dict lappend classes $class $name
  if {$worst ne ""} {
    dict incr deciding $worst
  }
  lappend buffer_rows [list $name [[$inst getMaster] getName] $class [llength $fed] [llength $fed_classes] $worst]
}

# Per class: buffers, the endpoints that decide them, and the mean figures
# of those endpoints
proc mean {values} {
  if {[llength $values] == 0} {
    return 0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc summary_row {label buffers endpoints} {
  set row [format "%-32s %7d %9d" $label $buffers [llength $endpoints]]
  if {$label eq "unclassified"} {
    return $row
  }
  foreach key {launch capture gap hold uncertainty pessimism required buffer_delay slack} {
    set $key {}
  }
  foreach endpoint $endpoints {
    set figures [dict get $::endpoint_figures $endpoint]
    set latency [dict get $figures latency]
    if {[llength $latency] != 2} {
      error "no launch and capture latency in the hold report of $endpoint"
    }
    lassign $latency early late
    lappend launch $early
    lappend capture $late
    lappend gap [expr {$late + [dict get $figures pessimism] - $early}]
    foreach key {hold uncertainty pessimism buffer_delay slack} {
      lappend $key [dict get $figures $key]
    }
    lappend required [expr {[dict get $figures hold] + [dict get $figures uncertainty]}]
  }
  foreach key {launch capture gap hold uncertainty pessimism required buffer_delay slack} {
    append row [format " %7.1f" [mean [set $key]]]
  }
  return $row
}

set class_endpoints [dict create]
set macro_endpoints [dict create]
dict for {endpoint count} $deciding {
  set class [dict get $endpoint_figures $endpoint class]
  dict lappend class_endpoints $class $endpoint
  if {[string match "*macros" $class]} {
    dict lappend macro_endpoints [file dirname $endpoint] $endpoint
  }
}

set order {}
foreach {pattern name} $macro_groups {
  lappend order $name
}
lappend order "clk to clk_axi crossing" "clk_axi to clk crossing"
foreach clock {clk clk_axi} {
  lappend order "$clock flop to flop, data" "$clock flop to flop, scan input" "$clock clock gate enable"
}
lappend order "input port to flop" "flop to output port" unclassified
dict for {class names} $classes {
  if {$class ni $order} {
    error "class $class is missing from the table"
  }
}

set heading [format "%-32s %7s %9s %7s %7s %7s %7s %7s %7s %7s %7s %7s" \
  {} buffers endpoints launch capture gap hold uncert pessim required bufdelay slack]
set lines {}
lappend lines "Hold buffers of [file tail $def_file] at $corner ([file tail $spef_file]), by the endpoint with the least hold slack that each feeds"
lappend lines "Endpoints are those that decide at least one buffer. Latencies, hold time (output delay at ports), uncertainty, pessimism"
lappend lines "removed, hold plus uncertainty, delay of hold buffers on the worst path and slack are means over them, in ps;"
lappend lines "gap is capture less launch latency with the pessimism removed."
lappend lines {} $heading
set total_buffers 0
set total_endpoints 0
foreach class $order {
  set names [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  set endpoints [expr {[dict exists $class_endpoints $class] ? [dict get $class_endpoints $class] : {}}]
  if {[llength $names] == 0 && [llength $endpoints] == 0} {
    continue
  }
  lappend lines [summary_row $class [llength $names] $endpoints]
  incr total_buffers [llength $names]
  incr total_endpoints [llength $endpoints]
}
lappend lines [format "%-32s %7d %9d" total $total_buffers $total_endpoints]

# By macro
lappend lines {} [string replace $heading 0 4 macro]
foreach macro [lsort [dict keys $macro_endpoints]] {
  set endpoints [dict get $macro_endpoints $macro]
  set count 0
  foreach endpoint $endpoints {
    incr count [dict get $deciding $endpoint]
  }
  lappend lines [summary_row [string map {\\ {}} $macro] $count $endpoints]
}

lappend lines {} "Endpoints fed by hold buffers, deciding or not: [dict size $endpoint_figures]"
set shared 0
foreach row $buffer_rows {
  if {[lindex $row 4] > 1} {
    incr shared
  }
}
lappend lines "Buffers whose endpoints fall in more than one class: $shared"

# Counts that the stages logged, for comparison; setup repair adds a few
# hold buffers of its own that these lines leave out.
foreach stage {cts route eco} {
  set log [file join $layout_dir $stage.log]
  if {[file isfile $log]} {
    set handle [open $log]
    foreach line [split [read $handle] \n] {
      if {[string match "Hold buffers: *" $line]} {
        lappend lines "$stage log: $line"
      }
    }
    close $handle
  }
}

set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

set handle [open $detail_file w]
puts $handle [join {buffer master class endpoints classes worst_endpoint} \t]
foreach row $buffer_rows {
  puts $handle [join $row \t]
}
close $handle

set handle [open [file rootname $table_file]_endpoints.tsv w]
puts $handle [join {endpoint class start launch capture pessimism hold uncertainty hold_buffers buffer_delay slack decides} \t]
dict for {endpoint figures} $endpoint_figures {
  set row [list $endpoint [dict get $figures class]]
  if {[dict exists $figures start]} {
    lassign [concat [dict get $figures latency] {{} {}}] launch capture
    lappend row [dict get $figures start] $launch $capture
    foreach key {pessimism hold uncertainty buffers buffer_delay slack} {
      lappend row [dict get $figures $key]
    }
  } else {
    lappend row {} {} {} {} {} {} {} {} {}
  }
  lappend row [expr {[dict exists $deciding $endpoint] ? [dict get $deciding $endpoint] : 0}]
  puts $handle [join $row \t]
}
close $handle

set unclassified [expr {[dict exists $classes unclassified] ? [llength [dict get $classes unclassified]] : 0}]
if {$unclassified > 0} {
  puts "hold_buffers: $unclassified hold buffers could not be classified, see $detail_file"
  exit 1
}

# The project's own bound on the layout's hold buffers
set limit [env_or HOLD_BUFFER_LIMIT ""]
if {$limit ne ""} {
  if {$total_buffers > $limit} {
    puts "hold_buffers: $total_buffers hold buffers, over the limit of $limit"
    exit 1
  }
  puts "hold_buffers: $total_buffers hold buffers, within the limit of $limit"
}
