# ECO 2: the plan's cells mapped onto spare cells of the nearest groups and wired to the
# base's nets; no cell is added, removed, moved or resized
# env: OUT, START (the base's final database), PLAN (written by eco2_diff.py), GROUPS (the
# spare group list), REACH_UM (the farthest a spare may stand from its cone)
source flow/read_corners.tcl
read_db $::env(START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(REACH_UM) * $dbu}]

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco2 edit: no instance $name in the base" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2 edit: no pin $pin on [$inst getName]" }
  return $iterm
}

# the net that a plan source names; a tie is the tie net of the spare's own group
proc plan_net {source {spare ""}} {
  global block
  set parsed [plan_source $source]
  switch [lindex $parsed 0] {
    net {
      set net [$block findNet [lindex $parsed 1]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $parsed 1]] }
      return $net
    }
    pin {
      set net [[find_iterm [find_inst [lindex $parsed 1]] [lindex $parsed 2]] getNet]
      if {$net eq "NULL"} { error "eco2 edit: pin [lindex $parsed 1]/[lindex $parsed 2] has no net" }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $parsed 1]]
      if {$bterm eq "NULL"} { error "eco2 edit: no port [lindex $parsed 1]" }
      return [$bterm getNet]
    }
    tie {
      if {![regexp {^spare_(\d+)_} $spare -> group]} { error "eco2 edit: a tie is read only by a spare cell" }
      return [$block findNet spare_${group}_[expr {[lindex $parsed 1] ? "high" : "low"}]]
    }
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  touch $old
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# read the plan
source flow/eco2_plan.tcl
set cells {}
set connects {}
set ports {}
foreach entry [read_plan $::env(PLAN)] {
  switch [lindex $entry 0] {
    cell { lappend cells [lrange $entry 1 end] }
    connect { lappend connects [lrange $entry 1 end] }
    port { lappend ports [lrange $entry 1 end] }
    default { error "eco2 edit: the plan adds a register or moves a clock pin: [join $entry]" }
  }
}

# free spares by type
set spare_types {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_4}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> group role]} continue
  set master [[$inst getMaster] getName]
  if {$master ni $spare_types} continue
  lappend free($master) $inst
}

# anchors: the base pins a cell reads and the pins its output drives
set net_cells [dict create]
foreach cell $cells {
  set name [lindex $cell 0]
  foreach {pin spec} [lrange $cell 2 end] { dict lappend net_cells $spec $name }
}
set target_pins [dict create]
foreach connect $connects {
  lassign $connect inst pin spec
  dict lappend target_pins $spec [find_inst $inst]
}
foreach cell $cells {
  set name [lindex $cell 0]
  set points {}
  foreach {pin spec} [lrange $cell 2 end] {
    if {[string match pin:* $spec]} {
      set pin_name [string range $spec 4 end]
      lappend points [centre [find_inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]]
    }
    if {[dict exists $target_pins $spec]} {
      foreach inst [dict get $target_pins $spec] { lappend points [centre $inst] }
    }
  }
  set anchor($name) $points
}
# each cell onto the free spare of its type with the least wire to its pins and to the
# spares already chosen for its neighbours; a cell that meets only new cells waits for them
proc peer_points {cell} {
  global net_cells spare
  set name [lindex $cell 0]
  set points {}
  foreach {pin spec} [lrange $cell 2 end] {
    if {![dict exists $net_cells $spec]} continue
    foreach peer [dict get $net_cells $spec] {
      if {$peer ne $name && [info exists spare($peer)]} { lappend points [centre $spare($peer)] }
    }
  }
  return $points
}

set all_anchors {}
foreach cell $cells { lappend all_anchors {*}$anchor([lindex $cell 0]) }

set record [open $::env(OUT)/spares_used.txt w]
puts $record "# plan cell, spare, group, type, distance to the nearest base pin of its cone (um)"
set farthest 0
set waiting $cells
while {[llength $waiting]} {
  set still {}
  foreach cell $waiting {
    lassign $cell name master
    set points [concat $anchor($name) [peer_points $cell]]
    set base_points $anchor($name)
    if {![llength $base_points]} { set base_points $all_anchors }
    if {![llength $points]} {
      lappend still $cell
      continue
    }
    if {![info exists free($master)]} { error "eco2 edit: $name needs a $master, which no group holds" }
    set best ""
    foreach inst $free($master) {
      lassign [centre $inst] spare_x spare_y
      set cost 0
      set near ""
      foreach point $base_points {
        set distance [expr {abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}]
        if {$near eq "" || $distance < $near} { set near $distance }
      }
      foreach point $points {
        set distance [expr {abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}]
        incr cost $distance
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
        set best_near $near
      }
    }
    if {$best eq ""} { error "eco2 edit: no free $master left for $name" }
    if {$best_near > $reach} {
      error "eco2 edit: the best free $master for $name is [expr {$best_near / $dbu}] um from the nearest of its pins"
    }
    set free($master) [lsearch -all -inline -not -exact $free($master) $best]
    set spare($name) $best
    set farthest [expr {max($farthest, $best_near)}]
    regexp {^spare_(\d+)_} [$best getName] -> group
    puts $record [format "%s %s %s %s %.1f" $name [$best getName] $group $master [expr {double($best_near) / $dbu}]]
  }
  if {[llength $still] == [llength $waiting]} { error "eco2 edit: [llength $still] plan cells reach no placed pin" }
  set waiting $still
}
close $record

# wiring: every listed pin of each spare moves to its net, unlisted inputs stay on the tie nets
foreach cell $cells {
  set name [lindex $cell 0]
  set inst $spare($name)
  $inst setDoNotTouch 0
  foreach {pin spec} [lrange $cell 2 end] {
    reconnect [find_iterm $inst $pin] [plan_net $spec [$inst getName]]
  }
  $inst setDoNotTouch 1
}
foreach connect $connects {
  lassign $connect inst_name pin spec
  set inst [find_inst $inst_name]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  reconnect [find_iterm $inst $pin] [plan_net $spec]
  $inst setDoNotTouch $keep
}

foreach port $ports {
  lassign $port name spec
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco2 edit: no port $name" }
  set old [$bterm getNet]
  set net [plan_net $spec]
  touch $old
  touch $net
  $bterm disconnect
  $bterm connect $net
}

# the touched nets lose their wiring; the route stage gives them new wiring
set names [lsort [dict keys $touched]]
foreach name $names {
  set net [$block findNet $name]
  if {[$net isSpecial]} { error "eco2 edit: the change touches the supply net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open $::env(OUT)/touched.txt w]
puts -nonewline $file [join $names \n]
close $file

puts [format "eco2 edit: %d plan cells on spares, farthest %.1f um, %d base pins rewired, %d nets touched" \
  [llength $cells] [expr {double($farthest) / $dbu}] [llength $connects] [llength $names]]
write_db $::env(OUT)/edit.odb
write_def $::env(OUT)/edit.def
