# The derivative keeps the two-lane block's macro arrangement on its larger
# outline: the cache in the south-west corner, the polygon buffers in two rows
# under the lanes, the FIFO in the south-east corner and the constant store on
# the north edge above the lanes
source [file join $block_dir .. geometry_engine floorplan.tcl]
