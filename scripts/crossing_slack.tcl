# Worst setup and hold slack of the paths between clk and clk_axi on an
# extracted layout, for one corner and one SDC (CORNER, SDC, LAYOUT_DIR)
source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]
set corner $::env(CORNER)
read_libraries $corner
read_def [file join $layout_dir final.def]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef [file join $layout_dir spef $corner.spef]
foreach {from to} {clk clk_axi clk_axi clk} {
  foreach kind {min max} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
    set worst 1e9
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < $worst} { set worst $slack }
      if {$slack < 0} { incr failing }
    }
    puts [format "RESULT %s %s->%s %s endpoints %d worst %.1f failing %d" $corner $from $to $kind [llength $paths] $worst $failing]
  }
}
