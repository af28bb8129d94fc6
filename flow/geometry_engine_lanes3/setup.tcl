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

# Spare cells
# As in the two-lane block on this outline's 6 x 3 grid (pitch 35.42 x
# 46.80), with the FIFO and its bay 9.5 um further east. The cluster over
# the cache channel's mouth stands at the west edge, since the grid's upper
# rows lie further apart here. The last four stand where the 2.0 placement
# of this outline put the AXI pins, the status pins and the control unit's
# registers.
set spare_targets {
  {49 5} {49 17} {141 9} {177 14} {105 59} {192 59}
  {6 62} {55.3 72.4} {90.7 62} {126.2 72.4} {161.6 72.4} {197.0 72.4}
  {19.9 119.2} {55.3 119.2} {90.7 119.2} {126.2 119.2} {161.6 119.2} {197.0 119.2}
  {138 140} {147 140} {149 127} {161 135}
}
set spare_reach 45
