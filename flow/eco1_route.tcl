# ECO 1: the changed nets routed again, the rest of the wiring kept
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/placed.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count 6
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set file [open $::env(OUT)/eco1_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file

global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco1 route: $rerouted nets routed again"
write_db $::env(OUT)/routed.odb
