# floorplan, macros, pins and power grid
# env: NETLIST, OUT
source flow/read.tcl
source flow/settings.tcl
read_verilog $::env(NETLIST)
link_design xse_top
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# outline
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$core_margin + $core_rows * 3.78}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scan_swap.tcl
source flow/macros.tcl
source flow/pins.tcl
source flow/grid.tcl

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
