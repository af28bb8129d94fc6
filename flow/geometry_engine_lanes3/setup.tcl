# Three-lane derivative: outline

source [file join [file dirname [info script]] .. common setup.tcl]
set block_dir [file normalize [file dirname [info script]]]

# Outline
# The smallest die on the macro grid, within 1% of 3:2, whose core holds
# the first synthesis's cells at scan size and the macros at 54%:
# (10,941 + 5,170) / 0.54 = 29,834 um2, against a core of 212.544 x 140.40
# um (29,841 um2)
set die_width 216.864
set die_height 144.72
set core_margin 2.16
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilisation 0.54
set aspect 1.5
