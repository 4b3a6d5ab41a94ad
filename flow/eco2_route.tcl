# ECO 2: the touched nets routed in a scratch database where every other net's wiring is
# fixed special wiring, so that no other wire can move
# env: OUT (edit.def and touched.txt in, routed.def out)
source flow/read_corners.tcl
read_def $::env(OUT)/edit.def
set block [ord::get_db_block]

set file [open $::env(OUT)/touched.txt]
set touched [split [string trim [read $file]] "\n"]
close $file
foreach name $touched { set is_touched($name) 1 }

if {![llength $touched]} {
  puts "eco2 route: no net touched"
  write_def $::env(OUT)/routed.def
  exit
}

# wiring of the other nets as special wiring
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists is_touched([$net getName])]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco2 route: [llength $held] nets held, [llength $touched] touched"

# the touched nets, on the layers of the base's signal routing
set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -verbose
detailed_route -output_drc $::env(OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1

# only the touched nets' wiring is read from this DEF
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $::env(OUT)/routed.def
