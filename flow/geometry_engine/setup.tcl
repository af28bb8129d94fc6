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

# Spare cells
# Targets in um, each cluster going to the nearest free row span. The grid
# is 6 x 3 over the core (pitch 33.84 x 44.64), but its lowest row falls on
# the macro band, whose channels reach 56 um deep. Those six clusters stand
# in the two bays of the band (two beside the cache channel, one beside the
# second polygon channel, one beside the FIFO channel) and above the mouths
# of the second polygon channel and the FIFO channel. Two of the middle row
# move down over the mouths of the cache channel and the first polygon
# channel. The last four stand by the AXI pins, by the status pins and among
# the control unit's registers, where the 2.0 placement put them.
set spare_targets {
  {49 5} {49 17} {141 9} {168 14} {105 59} {183 59}
  {19.1 59} {52.9 69.1} {86.8 62} {120.6 69.1} {154.4 69.1} {188.3 69.1}
  {19.1 113.8} {52.9 113.8} {86.8 113.8} {120.6 113.8} {154.4 113.8} {188.3 113.8}
  {131 133} {140 133} {142 117} {152 125}
}

# Every row point, channels included, must have a cluster centre within
# this reach (Manhattan, in um)
set spare_reach 45
