# pins by edge, following the data flow
set west_end [expr {$die_height - 40.0}]
set east_end [expr {$die_width - 40.0}]
set middle [expr {$die_width / 2.0}]

set_io_pin_constraint -pin_names [get_ports {vid_*}] -region left:40-$west_end
# the bitstream leaves the east edge above the reference column, where no macro blocks
# the lower layers
set bs_start [expr {$die_height - 300.0}]
set_io_pin_constraint -pin_names [get_ports {bs_*}] -region right:$bs_start-$west_end
set_io_pin_constraint -pin_names [get_ports {rin_* rout_*}] -region top:$rb_column_x-$east_end

# clock and reset in the middle of the south edge, test and ring ports beside them
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:[expr {$middle - 20.0}]-[expr {$middle + 20.0}]
set_io_pin_constraint -pin_names [get_ports {ring_* tap_*}] -region bottom:[expr {$middle - 600.0}]-[expr {$middle - 40.0}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:[expr {$middle + 40.0}]-[expr {$middle + 900.0}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0
