# Setup paths from vout_ready to every endpoint, on the routed layout at one corner
source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]
set corner [env_or CORNER SS]
read_libraries $corner
read_def [file join $layout_dir final.def]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef [file join $layout_dir spef $corner.spef]
puts "reference: [array names ::clock_arrival::chosen]"
puts "libraries: [lsort [glob -directory $lib_dir *_$corner.lib]] $macro_libs"

set port [get_ports vout_ready]
set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "endpoints [llength $paths]"
foreach path $paths {
  set points [get_property $path points]
  # the port pin's last point is its arrival after the constraints' driver
  set port_arrival ""
  set external ""
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq "vout_ready"} {
      if {$external eq ""} { set external [get_property $point arrival] }
      set port_arrival [get_property $point arrival]
    }
  }
  set end [get_property $path endpoint]
  set cell [get_cells -of_objects $end]
  set ref [get_property $cell ref_name]
  set arrival [get_property [lindex $points end] arrival]
  # the first pin inside the block, after the port and the constraints' driver
  set first [lindex $points 1]
  set inside_from [get_property $first arrival]
  set gated {}
  if {[string match ICG* $ref]} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"] {
      lappend gated [get_full_name [get_cells -of_objects $pin]]
    }
  }
  puts [format "PATH %s %s slack %.1f arrival %.1f external %.1f port %.1f inside %.1f points %d gates %d %s" \
    [get_full_name $end] $ref [get_property $path slack] $arrival $external $port_arrival \
    [expr {$arrival - $inside_from}] [llength $points] [llength $gated] [lrange [lsort $gated] 0 2]]
}
report_checks -from $port -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -from $port -to [get_pins u_fifo.g_word*/ren_in] -path_delay max -fields {slew cap fanout} -digits 1
report_checks -from $port -to [get_pins -of_objects [get_cells u_fifo.clockgate*] -filter "direction == input"] -path_delay max -digits 1
report_checks -from $port -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 1
