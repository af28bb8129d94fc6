# Cache: three columns in the south-west corner, backed against the west edge
lassign [place_bank $cache_macros $core_llx $core_lly 3] cache_right cache_top

# Polygon buffers: two rows of five in the south centre, after the channel of
# the last cache macro
set poly_left [snap_up [expr {$cache_right + $channel_width}] $macro_grid_x]
lassign [place_bank [concat $poly_a_macros $poly_b_macros] $poly_left $core_lly 5] poly_right poly_top

# Output FIFO: two pairs backed against the east edge, in the south-east
# corner where the core is wide enough, else on top of the polygon buffers
lassign [macro_size [lindex $fifo_macros 0]] fifo_width
set fifo_left [snap_down [expr {$core_urx - $fifo_width - [snap_up [expr {$fifo_width + $channel_width}] $macro_grid_x]}] $macro_grid_x]
set fifo_bottom $core_lly
if {$fifo_left < $poly_right + $channel_width} {
  set fifo_bottom [snap_up [expr {$poly_top + 2 * $macro_halo_y}] $macro_grid_y]
}
lassign [place_bank $fifo_macros $fifo_left $fifo_bottom 2] fifo_right fifo_top

# Constant store: one pair on the north edge around the middle, its channel
# opening south to the lanes
lassign [macro_size [lindex $store_macros 0]] store_width store_height
set store_left [snap_down [expr {($core_llx + $core_urx) / 2 - $store_width - $channel_width / 2}] $macro_grid_x]
set store_bottom [expr {$core_ury - [snap_up $store_height $macro_grid_y]}]
place_bank $store_macros $store_left $store_bottom 2
