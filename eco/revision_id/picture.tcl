# Release 2.2 ECO: a picture of the change, the touched nets over the
# routed layout around the cluster in use

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]
package require json

read_libraries
read_def [file join $layout_dir final.def]
set block [ord::get_db_block]
set handle [open [file join $layout_dir map.json]]
set map [json::json2dict [read $handle]]
close $handle

# The touched nets: every net of the map's connections, and its tie net,
# framed by the cells on them
set names [dict get $map trim]
foreach connection [dict get $map connect] {
  lappend names [string map {\\ {}} [lindex $connection 2]]
}
set names [lsort -unique $names]
set nets {}
set box {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO picture: no net $name"
  }
  lappend nets $net
  foreach iterm [$net getITerms] {
    set bbox [[$iterm getInst] getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
lassign $box x1 y1 x2 y2
set area [list [expr {($x1 - $margin) / double($dbu)}] [expr {($y1 - $margin) / double($dbu)}] \
  [expr {($x2 + $margin) / double($dbu)}] [expr {($y2 + $margin) / double($dbu)}]]
puts "ECO picture: [llength $nets] nets in ($area) um"

set picture [file join $layout_dir eco_change.png]
set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net $::nets {
    gui::highlight_net [$net getName] 0
  }
  save_image -area $::area -width 640 $::picture
}
gui::show $view false
