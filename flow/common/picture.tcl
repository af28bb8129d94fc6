source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set stage $::env(STAGE)
read_libraries
read_def [file join $layout_dir $stage.def]

# The display controls work only inside the viewer, which runs without a
# window here.
set view {
  gui::fit
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V5" visible false
  gui::set_display_controls "Layers/V6" visible false
  gui::set_display_controls "Layers/V7" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::picture
}
set picture [file join $layout_dir $stage.png]
gui::show $view false
