# Small flow library shared by every block's stage scripts

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Technology LEF first, then the restricted cell LEFs and the macros, then
# the corner's Liberty (none for an empty corner). The macro views are
# typical only, so they are read at every corner.
proc read_libraries {{corner ""}} {
  read_lef $::tech_lef
  set lefs [lsort [glob -directory $::lib_dir *.lef]]
  foreach lef [concat $lefs $::macro_lefs] {
    read_lef $lef
  }
  if {$corner eq ""} {
    return
  }

  set libs [lsort [glob -nocomplain -directory $::lib_dir *_$corner.lib]]
  if {[llength $libs] == 0} {
    error "no $corner Liberty in $::lib_dir"
  }
  foreach lib [concat $libs $::macro_libs] {
    read_liberty $lib
  }
}

# Several corners in one session, for repairs that must see setup at the
# slow corner and hold at the fast one together
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  read_libraries
  foreach corner $corners {
    set libs [lsort [glob -nocomplain -directory $::lib_dir *_$corner.lib]]
    if {[llength $libs] == 0} {
      error "no $corner Liberty in $::lib_dir"
    }
    foreach lib [concat $libs $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source [file join $::platform_dir setRC.tcl]
  foreach {layer resistance} $::top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
}

proc read_stage {stage} {
  read_libraries $::timing_corner
  read_db [file join $::layout_dir $stage.odb]
  read_constraints $::func_sdc
}

proc read_stage_corners {stage corners} {
  read_corner_libraries $corners
  read_db [file join $::layout_dir $stage.odb]
  read_constraints $::func_sdc
}

proc save_stage {stage} {
  write_db [file join $::layout_dir $stage.odb]
  write_def [file join $::layout_dir $stage.def]
}

# WNS and TNS on the log, the worst paths to a file
proc report_timing_summary {stage} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s: WNS %.1f ps, TNS %.1f ps at %s" $stage $wns $tns $::timing_corner]

  set report [file join $::report_dir $stage.timing.rpt]
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_checks -path_delay max -group_path_count $::report_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Buffers that are not among the instances named before
proc new_buffers {before} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc scene_slack {scene side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
}

proc scene_tns {scene side} {
  return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
}

# Setup at the slow corner and hold at the fast one, on the log and to files
proc report_corner_summary {stage {setup_corner SS} {hold_corner FF}} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at %s; hold WNS %.1f ps, TNS %.1f ps at %s" $stage \
    [scene_slack $setup_corner max] [scene_tns $setup_corner max] $setup_corner \
    [scene_slack $hold_corner min] [scene_tns $hold_corner min] $hold_corner]

  set report [file join $::report_dir $stage.timing.rpt]
  report_checks -path_delay max -scenes $setup_corner -group_path_count $::report_paths \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
  set report [file join $::report_dir $stage.hold.rpt]
  report_checks -path_delay min -scenes $hold_corner -group_path_count $::report_paths \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
}
