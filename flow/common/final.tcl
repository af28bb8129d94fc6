source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set ::clock_tree_built 1
read_corner_libraries $final_corners
read_db [file join $layout_dir final.odb]
read_constraints $func_sdc

# Extraction
# The kit has one set of extraction rules, so every corner reads the same
# parasitics, each by its own read_spef.
extract_parasitics -ext_model_file $extraction_rules
file mkdir $spef_dir
set spef [file join $spef_dir [lindex $final_corners 0].spef]
write_spef $spef
foreach corner $final_corners {
  if {$corner ne [lindex $final_corners 0]} {
    file copy -force $spef [file join $spef_dir $corner.spef]
  }
  read_spef -corner $corner [file join $spef_dir $corner.spef]
}

# The port budgets follow the tree's mean arrival, which the constraints
# read when they load, so they load again on the extracted wires, as in
# the ECO
read_sdc $func_sdc
write_verilog [file join $layout_dir final.v]

# Timing at every corner
set summary [file join $report_dir final.summary.rpt]
set handle [open $summary w]
puts $handle [format "%-7s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $final_corners {
  set line [format "%-7s %12.1f %12.1f %12.1f %12.1f" $corner [scene_slack $corner max] [scene_tns $corner max] \
    [scene_slack $corner min] [scene_tns $corner min]]
  puts $handle $line
  puts "final $line"
}
puts $handle ""
puts $handle [format "slew violations %d, capacitance violations %d, fanout violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Hold buffers keep the names that timing repair gives them
set hold_buffers 0
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] && [regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
    dict incr vt_counts $vt
  }
}
puts $handle "hold buffers $hold_buffers; cells by threshold voltage: RVT [dict get $vt_counts R],\
 LVT [dict get $vt_counts L], SLVT [dict get $vt_counts SL]"
close $handle

report_corner_summary final $timing_corner $hold_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir final.electrical.rpt]
foreach corner $final_corners {
  report_clock_skew -clocks clk -scenes $corner >> [file join $report_dir final.skew.rpt]
  report_clock_latency -clocks clk -scenes $corner >> [file join $report_dir final.skew.rpt]
}
report_design_area
