# Hand-off views of the routed block
#   VIEW=timing CORNER=SS openroad -no_init -exit scripts/write_views.tcl
#   VIEW=physical openroad -no_init -exit scripts/write_views.tcl
# A timing view is written in a session of its own for each corner, because
# with several corners loaded the fast view takes slow clock-to-output times.

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set view [env_or VIEW timing]
set corner [env_or CORNER $timing_corner]
set views_dir [env_or VIEWS_DIR [file join $build_dir views]]
set def_file [env_or VIEWS_DEF [file join $layout_dir final.def]]
set sdc_file [env_or VIEWS_SDC $func_sdc]
file mkdir $views_dir

read_libraries $corner
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [file join $spef_dir $corner.spef]

if {$view eq "timing"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design \
    [file join $views_dir ${design}_$corner.lib]
} elseif {$view eq "physical"} {
  write_abstract_lef [file join $views_dir $design.lef]

  # Fill, decaps and taps have no timing view, and the netlist leaves them out
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $views_dir $design.v]
  write_sdc [file join $views_dir $design.sdc]
} else {
  error "unknown view $view"
}
