# Two-lane block: outline

source [file join [file dirname [info script]] .. common setup.tcl]
set block_dir [file normalize [file dirname [info script]]]

# Outline
# The outline was fixed at RTL freeze from the frozen netlist's area, so a
# later netlist change moves neither the outline nor the abstract. The
# utilisation and aspect stay as the figures the placed design is held to.
set die_width 207.36
set die_height 138.24
set core_margin 2.16
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilisation 0.54
set aspect 1.5
