# environment
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# video in, west edge
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set video_in [get_ports {vid_tdata[*] vid_tvalid vid_tlast vid_tuser}]
set_input_delay {*}$outside -max 3.3 $video_in
set_input_delay {*}$outside -min 0.0 $video_in
set_output_delay {*}$outside -max 3.3 [get_ports vid_tready]
set_output_delay {*}$outside -min 0.0 [get_ports vid_tready]

# reference streams, north edge
set reference_in [get_ports {rin_tdata[*] rin_tvalid rin_tlast rin_tuser rout_tready}]
set reference_out [get_ports {rout_tdata[*] rout_tvalid rout_tlast rout_tuser rin_tready}]
set_input_delay {*}$outside -max 4.2 $reference_in
set_input_delay {*}$outside -min 0.0 $reference_in
set_output_delay {*}$outside -max 4.2 $reference_out
set_output_delay {*}$outside -min 0.0 $reference_out

# bitstream, east edge
set_input_delay {*}$outside -max 3.75 [get_ports bs_tready]
set_input_delay {*}$outside -min 0.0 [get_ports bs_tready]
set bitstream [get_ports {bs_tdata[*] bs_tkeep[*] bs_tvalid bs_tlast}]
set_output_delay {*}$outside -max 3.75 $bitstream
set_output_delay {*}$outside -min 0.0 $bitstream

# core reset, released through a synchronizer
set_input_delay {*}$outside -max 3.3 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# configuration ring, timed at its clock pin
set ring_in [get_ports {ring_sdi ring_upd ring_rst_n}]
set_input_delay -clock ring_clk -max 16.0 $ring_in
set_input_delay -clock ring_clk -min 0.0 $ring_in
set_output_delay -clock ring_clk -max 16.0 [get_ports ring_sdo]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_sdo]

# test data register, timed at its clock pin
set tap_in [get_ports {tap_trst_n tap_sel tap_capture tap_shift tap_update tap_tdi}]
set_input_delay -clock tap_tck -max 40.0 $tap_in
set_input_delay -clock tap_tck -min 0.0 $tap_in
set_output_delay -clock tap_tck -max 40.0 [get_ports tap_tdo]
set_output_delay -clock tap_tck -min 0.0 [get_ports tap_tdo]

# scan ports, on the core clock in every mode
set scan_ports_in [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max 3.3 $scan_ports_in
set_input_delay {*}$outside -min 0.0 $scan_ports_in
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
