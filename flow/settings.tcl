# outline: 3:2 at 53% utilization, derived in the specification's floorplan section
set die_width 3120.0
set die_height 2080.0
set core_margin 10.08

# macro columns, x of each column's west edge in um
set lb_column_x 250.0
set cb_column_x 1180.0
set rb_column_x 2270.0

# signals on Metal2 to Metal5, Metal1 only inside the cells
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# rows stop this far from a macro
set macro_halo 4.0

# channel between facing pin edges, and gap between backs of pairs
set pin_channel 100.0
set back_gap 50.0
