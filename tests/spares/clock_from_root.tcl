# a copy of a layout whose first free spare flip-flop takes its clock from a root gate's
# output instead of a leaf
# env: START (database), OUT (folder for final.odb), GATE (root gate instance)
source flow/read.tcl
read_db $::env(START)
set block [ord::get_db_block]

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set spares [lsort [lmap inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![tied [[$inst findITerm CLK] getNet]]} continue
  $inst getName
}]]
if {![llength $spares]} { error "clock_from_root: no free spare flip-flop" }
set spare [$block findInst [lindex $spares 0]]
set clock [[[$block findInst $::env(GATE)] findITerm GCLK] getNet]

# spares and clock nets are marked do-not-touch in the layout
set pin [$spare findITerm CLK]
foreach item [list $spare [$pin getNet] $clock] { $item setDoNotTouch 0 }
$pin disconnect
$pin connect $clock
write_db $::env(OUT)/final.odb
puts "clock_from_root: [$spare getName] clocked from $::env(GATE)"
