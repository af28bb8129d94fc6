# Hold margin of the routed block
# A chip's flat timing reads hold inside a block a few ps worse than the
# block alone, so the routed block keeps 8 ps of hold slack by its own
# extraction, and the ECO mends every endpoint below that.
set eco_hold_margin 8
set eco_rounds 3
