# laypnr options beyond OpenROAD's, sourced by the layout setup

# The tree builder spends skew on timing unless -max_skew bounds it
set cts_options [list -max_skew $clock_max_skew]

# A detailed route that has not closed by the limit stops with its violations
set route_options [list -droute_time_limit $route_time_limit]


# Design repair also buffers nets that case analysis holds, such as scan_en
set repair_design_options {-case_ports}

# After the tree, hold repair mends only the ends under its margin and pads
# none that meet it; the ECO aims its mended ends 2 ps past the margin
set route_hold_options [list -hold_missed_only]
set eco_hold_options [list -hold_missed_only -hold_beyond 2]
