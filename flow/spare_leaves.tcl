# nearest clock leaf with two free places, for each spare group and root gate around it
# env: OUT, STAGE (database name, final by default), NEAR (um, 50 by default)
source flow/read.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $::env(OUT)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set around [expr {100 * $dbu}]
set around_count 4
set near_um [expr {[info exists ::env(NEAR)] ? $::env(NEAR) : 50}]
set near [expr {$near_um * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare groups by the middle of their cells
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> label]} continue
  set box [$inst getBBox]
  if {![dict exists $boxes $label]} { dict set boxes $label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign [dict get $boxes $label] x0 y0 x1 y1
  dict set boxes $label [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

# leaves of each root gate's tree: buffers that drive register clock pins, found through
# buffers and local gates, with the places left under the fanout limit
set leaves [dict create]
set registers [dict create]
foreach gate [$block getInsts] {
  if {![string match u_*_gate.u_icg [$gate getName]]} continue
  set name [string map {_gate.u_icg {} u_ {}} [$gate getName]]
  set queue [list [$gate findITerm GCLK]]
  while {[llength $queue]} {
    set queue [lassign $queue output]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [$inst findITerm X]
      } elseif {[string match sg13g2_*lgcp_1 $master]} {
        lappend queue [$inst findITerm GCLK]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [centre $inst]
      }
    }
    if {[llength $sinks]} {
      dict lappend registers $name {*}$sinks
      if {$fanout_limit - $loads >= 2 && [string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} {
        dict lappend leaves $name [list [[$output getInst] getName] {*}[centre [$output getInst]] [expr {$fanout_limit - $loads}]]
      }
    }
  }
}

set file [open $::env(OUT)/spare_leaves.txt w]
puts $file "group  x um     y um     root gate  leaf (free places)  distance um"
set pairs 0
set met 0
set worst 0
dict for {label box} $boxes {
  lassign $box x0 y0 x1 y1
  set gx [expr {($x0 + $x1) / 2}]
  set gy [expr {($y0 + $y1) / 2}]
  dict for {gate sinks} $registers {
    set close 0
    foreach {point} $sinks {
      lassign $point x y
      if {abs($x - $gx) + abs($y - $gy) <= $around && [incr close] >= $around_count} break
    }
    if {$close < $around_count} continue
    set best "none"
    set least Inf
    foreach leaf [expr {[dict exists $leaves $gate] ? [dict get $leaves $gate] : {}}] {
      lassign $leaf leaf_name x y free
      set gap [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$gap < $least} {
        set least $gap
        set best "$leaf_name ($free)"
      }
    }
    incr pairs
    if {$least <= $near} { incr met }
    set shown [expr {$least == Inf ? "-" : [format %.1f [expr {$least / double($dbu)}]]}]
    if {$least != Inf} { set worst [expr {max($worst, $least)}] }
    puts $file [format "%-6s %-8.1f %-8.1f %-10s %-30s %s" $label [expr {$gx / double($dbu)}] \
      [expr {$gy / double($dbu)}] $gate $best $shown]
  }
}
set summary [format "spare leaves: %d of %d group and root-gate pairs have a leaf with two free places within %g um, farthest %.1f um" \
  $met $pairs $near_um [expr {$worst / double($dbu)}]]
puts $file $summary
close $file
puts $summary
if {$met < $pairs || !$pairs} { error "spare leaves: [expr {$pairs - $met}] of $pairs pairs have no leaf with room within $near_um um" }
