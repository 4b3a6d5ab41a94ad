# The ring and the test data register hand whole register sets to the core by a request and
# acknowledge pair of two-flop synchronizers. The held set is stable from before the request
# until after the acknowledge, so only a bound on the data skew is needed: one core period.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# status set and acknowledge back to the ring, bounded by one core period as above
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# BIST run bit to the core and its status back, the same scheme
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
