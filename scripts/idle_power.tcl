# Standard-cell power of one activity window at the slow corner

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# Netlist of a routed layout
# Run in OpenROAD with POWER_DEF set. Fill, taps and decaps have no timing
# view, so they are left out, and each master left out is listed for the
# caller to check.
if {[info exists ::env(POWER_DEF)]} {
    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
    read_def $::env(POWER_DEF)

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
                lappend physical [$master getName]
            }
        }
    }
    set left_out [dict create]
    set instances 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $physical} {
            dict incr left_out $master
        }
        incr instances
    }
    write_verilog -remove_cells $physical $::env(POWER_NETLIST)
    puts "== layout"
    puts "instances $instances"
    dict for {master count} $left_out {
        puts "left_out $master $count"
    }
    puts "== end"
    exit
}

read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# Extracted wires and the built clock tree
set parasitics [expr {$::env(POWER_SPEF) ne ""}]
if {$parasitics} {
    read_spef $::env(POWER_SPEF)
    set_propagated_clock [all_clocks]
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# toggle rate of every net in the activity file
set densities [open $::env(POWER_DENSITIES)]
while {[gets $densities line] >= 0} {
    lassign [split $line " "] name value
    set density($name) $value
}
close $densities

# A few unconnected outputs of the routed netlist come back with a null net
proc net_name {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [catch {get_full_name $net} name]} {
        return ""
    }
    return [string map {\\ ""} $name]
}

# Macro outputs have no function, so OpenSTA gives them and their loads no
# activity, whatever read_saif or set_power_activity say. Their loads are
# counted and left out of the check below.
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $::env(POWER_MACROS)} {
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set macro_net([net_name $pin]) 1
        }
    }
}

if {$parasitics} {
    puts "== parasitics"
    report_parasitic_annotation -report_unannotated
}

puts "== annotation"
report_activity_annotation
puts "== unannotated"
report_activity_annotation -report_unannotated

# Activity of every standard-cell pin against the toggles of its net
puts "== pin activity"
set checked 0
set macro_loads 0
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $::env(POWER_MACROS)} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction != internal"] {
        set name [net_name $pin]
        if {$name eq ""} {
            continue
        }
        if {[info exists macro_net($name)]} {
            incr macro_loads
            continue
        }
        incr checked
        if {![info exists density($name)]} {
            puts "missing [get_full_name $pin] $name"
            continue
        }
        if {[catch {get_property $pin activity} activity]} {
            puts "unknown [get_full_name $pin] $name"
            continue
        }
        set used [lindex $activity 0]
        if {abs($used - $density($name)) > 0.001 * $density($name) + 1e3} {
            puts "differs [get_full_name $pin] $name $used $density($name)"
        }
    }
}
puts "checked $checked"
puts "macro loads $macro_loads"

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
