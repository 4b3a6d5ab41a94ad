# outline: 3:2 at 53% utilization, derived in the specification's floorplan section
set die_width 3120.0
set die_height 2080.0
set core_margin 10.08

# macro columns, x of each column's west edge in um
set lb_column_x 330.0
set cb_column_x 1170.0
set rb_column_x 2260.0

# channel between facing pin edges, and gap between backs of pairs
set pin_channel 100.0
set back_gap 20.0
