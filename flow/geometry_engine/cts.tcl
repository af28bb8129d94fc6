# Macro clock leaves
# A macro's leaf aims 15 ps ahead of the registers' mean arrival, which
# saves hold buffers at the macro inputs and stays inside the 80 ps skew
# limit. It may slow the loads of the net it joins by 3 ps at most, after
# the driver of that net has grown by up to two sizes.
set macro_clock_count 40
set macro_leaf_offset 1.0
set macro_clock_reach 90
set macro_clock_candidates 6
set macro_clock_advance 15
set macro_clock_slowdown 3
