# clocks, all at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# In shift the tester times the ring and test ports like the others, from the mean
# arrival of their own clocks at the registers.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 16.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_sdo]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_sdo]

set tap_outside [at_mean_arrival tap_tck]
set_input_delay {*}$tap_outside -max 40.0 $tap_in
set_input_delay {*}$tap_outside -min 0.0 $tap_in
set_output_delay {*}$tap_outside -max 40.0 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tap_tdo]
