# Release 2.2 ECO: route the nets that the spare-cell map touched, with every
# other net held as fixed shapes, on the signal layers that a metal-only
# change may use

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set scratch_def $::env(ECO_SCRATCH_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
# M2 and M3 are the one horizontal and the one vertical layer that the
# router needs (with M2 alone global routing stops at GRT-0229), so the
# change costs the M2, V1, V2 and M3 masks.
set eco_top_layer [env_or ECO_TOP_LAYER M3]
set eco_layers M2-$eco_top_layer

read_libraries
read_def $scratch_def
set block [ord::get_db_block]

# Only the touched nets are regular nets here
set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed_nets [$net getName]
  }
}
puts "ECO route: [llength $routed_nets] nets: $routed_nets"

set_routing_layers -signal $eco_layers
global_route -congestion_report_file [file join $report_dir eco_revision_id.congestion.rpt] -verbose

set drc_report [file join $report_dir eco_revision_id.drc.rpt]
detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Router violations: $violations"
write_def $routed_def
if {$violations > 0} {
  error "$violations router violations left, see $drc_report"
}
