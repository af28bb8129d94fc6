# Clock arrival at every flop and macro clock pin of clk, at one corner
#   CORNER=SS SKEW_DEF=... [SKEW_SPEF=...] openroad -no_init -exit scripts/clock_skew.tcl
# Prints one "arrival" line a pin and a "pins" line with the counts, which
# scripts/clock_skew.py reads.

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set corner [env_or CORNER $timing_corner]
set def_file [env_or SKEW_DEF [file join $layout_dir final.def]]
set spef_file [env_or SKEW_SPEF ""]
set clock_name [env_or SKEW_CLOCK clk]

read_libraries $corner
read_def $def_file
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Skew is measured on the tree itself, without the on-chip variation that
# the constraints add for timing.
unset_timing_derate

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || [string is double -strict $time] == 0 || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Flops of the clock; clock gates and latches are no sinks
set flops 0
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $macro_cells || [string match ICG* $master]} {
    continue
  }
  puts [format "arrival %s flop %.3f" [get_full_name $pin] [arrival $pin]]
  incr flops
}

# Every clock pin of every macro, whichever net it is on
set macros 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ni $macro_cells} {
    continue
  }
  foreach term $macro_clock_terms {
    set pin [get_pins -quiet [get_full_name $cell]/$term]
    if {[llength $pin] == 0} {
      continue
    }
    puts [format "arrival %s macro %.3f" [get_full_name $pin] [arrival $pin]]
    incr macros
  }
}
puts "pins $corner flops $flops macros $macros"
