# Standard-cell power of one activity window at the slow corner

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

puts "== annotation"
report_activity_annotation
puts "== unannotated"
report_activity_annotation -report_unannotated

puts "== power"
report_power -digits 6

puts "== instances"
report_power -instances [get_cells *] -digits 6

# Nets driven by input ports have no driving cell, so report_power leaves
# out their switching. Their load is listed here for an estimate.
puts "== port nets"
report_units
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "port $name no net"
        continue
    }
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {[regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text all low high]} {
        puts "port $name [expr {$high eq "" ? $low : $high}]"
    } else {
        puts "port $name no capacitance"
    }
}
puts "== end"
