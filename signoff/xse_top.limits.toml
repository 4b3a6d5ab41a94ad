kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 instances
cells = 64000

# static drop scales with current, so 2% at 1.25 times full load is 1.6% at full load
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# port budgets
[[timing.port]]
name = ["vid_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["rin_*", "rout_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["bs_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# the ring and the TAP are timed at their own clock pins
[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["tap_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
against = "pin"

# throughput and the precinct loop
[[goal]]
figure = "bench_precinct_cycles"
max = 3555

[[goal]]
figure = "bench_decision_cycles"
max = 600

[[goal]]
figure = "bench_writeback_cycles"
max = 3555

# outline: a 3:2 die at 53% utilization of the standard cells and the 2.294 mm2 of
# macros; 3180 x 2120 um for release 1.0's 1.21 mm2 of cells. The lower bound leaves
# room for a die re-derived at 53% after up to 0.05 mm2 of repair cells are recovered;
# the project's floorplan check holds the utilization itself to 53.0 +/- 0.5%.
[[goal]]
figure = "die_area_um2"
min = 6580000
max = 6790000
