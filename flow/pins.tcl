# pins by edge, following the data flow
set west_end [expr {$die_height - 40.0}]
set east_end [expr {$die_width - 40.0}]
set middle [expr {$die_width / 2.0}]

set_io_pin_constraint -pin_names [get_ports {vid_*}] -region left:40-$west_end
# the bitstream leaves the east edge above the reference column, where no macro blocks
# the lower layers
set bs_start [expr {$die_height - 300.0}]
set_io_pin_constraint -pin_names [get_ports {bs_*}] -region right:$bs_start-$west_end
# the reference streams above the reference column
set rb_column_x [lindex $macro_columns 4]
set_io_pin_constraint -pin_names [get_ports {rin_* rout_*}] -region top:$rb_column_x-$east_end

# clock and reset on the south edge, test and ring ports along its middle
# The clock enters below the corridor between the line and coefficient columns, where its
# trunk runs north to the root gates without crossing a macro.
set lb_east 0.0
set cb_west $die_width
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_lbuf.* $name]} { set lb_east [expr {max($lb_east, [$box xMax] / 1000.0)}] }
  if {[string match u_cbuf.* $name]} { set cb_west [expr {min($cb_west, [$box xMin] / 1000.0)}] }
}
set corridor [expr {($lb_east + $cb_west) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:[expr {$corridor - 20.0}]-[expr {$corridor + 20.0}]
set_io_pin_constraint -pin_names [get_ports {ring_* tap_*}] -region bottom:[expr {$middle - 600.0}]-[expr {$middle - 40.0}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:[expr {$middle + 40.0}]-[expr {$middle + 900.0}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0
