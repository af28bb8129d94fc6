# Checks that stop the flow after placement: unconstrained endpoints,
# illegal macros and unconnected supplies. A constraint that matches nothing
# shows as an STA warning while the constraints are read, and the make
# include fails the stage on it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# unconstrained endpoints
set setup_report [file join $report_dir place.check_setup.rpt]
check_setup -verbose -unconstrained_endpoints > $setup_report
set handle [open $setup_report]
set setup_text [read $handle]
close $handle
if {[regexp {(\d+) unconstrained endpoint} $setup_text -> count]} {
  lappend faults "$count unconstrained endpoints, listed in $setup_report"
}

# macros: placed and fixed, inside the core, R0 or MY, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies: every supply pin on its net, each net in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend faults "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply $net: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "flow check: $fault"
  }
  error "flow checks failed: [llength $faults]"
}
puts "flow checks: no unconstrained endpoint, [llength $macros] macros legal, supplies connected"
