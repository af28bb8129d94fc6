# Macro clock leaves as in the two-lane block
source [file join $block_dir .. geometry_engine cts.tcl]
