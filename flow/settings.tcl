# outline: 3:2 at 53% utilization, derived in the specification's floorplan section
set die_width 3191.04
set die_height 2127.36
set core_margin 10.08
# the core ends on the row grid, 557 rows of 3.78 um
set core_rows 557

# signals on Metal2 to Metal5, Metal1 only inside the cells
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# rows stop this far from a macro
set macro_halo 4.0

# channel between facing pin edges, and gap below a column's first macro
set pin_channel 100.0
set back_gap 50.0

# macro columns: the west edge in um, then from the south each group (a facing pair or a
# lone macro) with the gap above it. Line buffers beside the video input, coefficients in
# the middle, reference and histograms east under the reference pins.
set macro_columns {
  253.4  {{lb0 lb1} 80.0 {lb2} 0.0}
  1236.3 {{cb0 cb1} 50.0 {cb2 cb3} 50.0 {cb4 cb5} 0.0}
  2314.6 {{rb0 rb1} 120.0 {rb2 rb3} 60.0 {rb4 hm0} 60.0 {hm1} 0.0}
}
