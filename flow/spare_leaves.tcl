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
# buffers and local gates, with the places left under the fanout limit. A spare flip-flop on a
# leaf holds a place that an ECO used; the places the leaf had before are kept beside.
set leaves [dict create]
set leaves_before [dict create]
set registers [dict create]
set used [dict create]
set clocked {}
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
    set spares {}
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
        if {[regexp {^spare_\d+_} [$inst getName]]} {
          lappend spares [$inst getName]
        } else {
          lappend sinks [centre $inst]
        }
      }
    }
    # a spare flip-flop counts as on a leaf only beside registers of a leaf buffer
    set leaf [$output getInst]
    set buffer [string match sg13g2_buf_* [[$leaf getMaster] getName]]
    if {[llength $spares] && [llength $sinks] && $buffer} {
      dict set used [$leaf getName] [list $name [expr {$fanout_limit - $loads}] $spares]
      lappend clocked {*}$spares
    }
    if {[llength $sinks]} {
      dict lappend registers $name {*}$sinks
      set free [expr {$fanout_limit - $loads}]
      set before [expr {$free + [llength $spares]}]
      if {$buffer} {
        if {$free >= 2} { dict lappend leaves $name [list [$leaf getName] {*}[centre $leaf] $free] }
        if {$before >= 2} { dict lappend leaves_before $name [list [$leaf getName] {*}[centre $leaf] $before] }
      }
    }
  }
}

# spare flip-flops taken into use: each on a leaf, and no leaf over the fanout limit
set stray {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [lsearch -exact $clocked [$inst getName]] >= 0} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied} { lappend stray [$inst getName] }
}
set crowded [dict keys [dict filter $used script {leaf entry} { expr {[lindex $entry 1] < 0} }]]

proc nearest {leaves gate gx gy} {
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
  list $best $least
}

set file [open $::env(OUT)/spare_leaves.txt w]
puts $file "group  x um     y um     root gate  leaf (free places)  distance um"
set pairs 0
set met 0
set worst 0
set left {}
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
    lassign [nearest $leaves $gate $gx $gy] best least
    incr pairs
    if {$least <= $near} {
      incr met
    } elseif {[lindex [nearest $leaves_before $gate $gx $gy] 1] <= $near} {
      lappend left "$label $gate"
    }
    set shown [expr {$least == Inf ? "-" : [format %.1f [expr {$least / double($dbu)}]]}]
    if {$least != Inf} { set worst [expr {max($worst, $least)}] }
    puts $file [format "%-6s %-8.1f %-8.1f %-10s %-30s %s" $label [expr {$gx / double($dbu)}] \
      [expr {$gy / double($dbu)}] $gate $best $shown]
  }
}
set summary [format "spare leaves: %d of %d group and root-gate pairs have a leaf with two free places within %g um, farthest %.1f um" \
  $met $pairs $near_um [expr {$worst / double($dbu)}]]
puts $file $summary
puts $summary

# places that spare flip-flops took, and the pairs that lost their leaf with room by them
set places 0
dict for {leaf entry} $used {
  lassign $entry gate free spares
  incr places [llength $spares]
  set line [format "spare leaves used: %s (%s) holds %s, %d free places left" $leaf $gate [join $spares ", "] $free]
  puts $file $line
  puts $line
}
set line [format "spare leaves used: %d places on %d leaves, %d pairs left without a leaf with room%s" \
  $places [dict size $used] [llength $left] [expr {[llength $left] ? " ([join $left ", "])" : ""}]]
puts $file $line
puts $line
close $file

if {[llength $stray]} { error "spare leaves: [llength $stray] spare flip-flops in use are on no leaf: [join $stray {, }]" }
if {[llength $crowded]} { error "spare leaves: [llength $crowded] leaves are over the fanout limit of $fanout_limit: [join $crowded {, }]" }
set missing [expr {$pairs - $met - [llength $left]}]
if {$missing || !$pairs} { error "spare leaves: $missing of $pairs pairs have no leaf with room within $near_um um" }
