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
  close [open $::env(OUT)/touched_wires.txt w]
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
set_thread_count $::env(THREADS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -verbose
detailed_route -output_drc $::env(OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1

# the touched nets' wiring, step by step as the database encodes it, for the finish stage
# to encode again in the base's own database
set file [open $::env(OUT)/touched_wires.txt w]
set decoder [odb::dbWireDecoder]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts $file [list net $name]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH { set step [list path [[$decoder getLayer] getName] [$decoder getWireType]] } \
      $odb::dbWireDecoder_JUNCTION { set step [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
      $odb::dbWireDecoder_SHORT { set step [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
      $odb::dbWireDecoder_VWIRE { set step [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
      $odb::dbWireDecoder_POINT { set step [list point {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { set step [list point {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA { set step [list via [[$decoder getVia] getName]] } \
      $odb::dbWireDecoder_TECH_VIA { set step [list tech_via [[$decoder getTechVia] getName]] } \
      $odb::dbWireDecoder_RECT { set step [list rect {*}[$decoder getRect]] } \
      $odb::dbWireDecoder_ITERM { set step [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] } \
      $odb::dbWireDecoder_BTERM { set step [list bterm [[$decoder getBTerm] getName]] } \
      $odb::dbWireDecoder_RULE { set step [list rule [[$decoder getRule] getName]] } \
      default { error "eco2 route: wire step $op of $name cannot be written" }
    puts $file $step
  }
}
close $file

# only the touched nets' wiring is read from this DEF
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $::env(OUT)/routed.def
