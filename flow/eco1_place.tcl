# ECO 1: the added cells placed into the free sites, every start cell held where it stands
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/edit.odb
set block [ord::get_db_block]

remove_fillers

set added {}
set file [open $::env(OUT)/eco1_cells.txt]
foreach line [split [read $file] "\n"] {
  lassign [regexp -all -inline {\S+} $line] kind name
  if {$kind eq "added"} { dict set added $name 1 }
}
close $file

# start cells locked around the legalization, and placed again after it
set start {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  dict set start [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] ne [$inst getLocation]} { incr moved }
}
puts "eco1 place: [dict size $added] cells placed, $moved start cells moved"
write_db $::env(OUT)/placed.odb
