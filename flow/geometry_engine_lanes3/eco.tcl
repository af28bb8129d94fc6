# Hold margin of the routed block as in the two-lane block
source [file join $block_dir .. geometry_engine eco.tcl]
