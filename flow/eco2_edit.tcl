# ECO 2: the plan's cells mapped onto spare cells of the nearest groups and wired to the
# base's nets; no cell is added, removed, moved or resized
# env: OUT, START (the base's final database), PLAN (written by eco2_diff.py), CHAINS (the
# base's scan chain list), REACH_UM (the farthest a spare may stand from its cone)
source flow/read_corners.tcl
read_db $::env(START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(REACH_UM) * $dbu}]
set fanout_limit 8

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc find_inst {name} {
  global register_spare
  if {[info exists register_spare($name)]} { return $register_spare($name) }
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
      set iterm [find_iterm [find_inst [lindex $parsed 1]] [lindex $parsed 2]]
      set net [$iterm getNet]
      if {$net eq "NULL" && [info exists ::register_spare([lindex $parsed 1])]} {
        set net [odb::dbNet_create $block eco2_[string map {/ _ \\ {} [ _ ] _ \$ _} [lindex $parsed 1]]_q]
        $iterm connect $net
      }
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
set registers {}
foreach entry [read_plan $::env(PLAN)] {
  switch [lindex $entry 0] {
    cell { lappend cells [lrange $entry 1 end] }
    connect { lappend connects [lrange $entry 1 end] }
    port { lappend ports [lrange $entry 1 end] }
    register { lappend registers [lrange $entry 1 end] }
    default { error "eco2 edit: the plan moves a base register's clock pin, which this script does not do: [join $entry]" }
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

set record [open $::env(OUT)/spares_used.txt w]
puts $record "# plan cell or register, spare, group, type, distance to the nearest base pin of its cone (um)"

# new registers: a spare flip-flop on a leaf whose path to the clock port passes the same
# gates, by enable, as the base register whose gating it takes
proc gating {net} {
  set gates {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_1 $master]} {
      lappend gates [[[$driver findITerm GATE] getNet] getName]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1} {
        error "eco2 edit: the clock net [$net getName] is driven by [$driver getName], not a buffer or gate"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $gates
}

proc chain_neighbours {lines name} {
  set index [lsearch -exact -index 2 $lines $name]
  if {$index < 0 || $index + 1 >= [llength $lines]} { return "" }
  if {[lindex $lines $index 0] ne [lindex $lines [expr {$index + 1}] 0]} { return "" }
  return $index
}

set file [open $::env(CHAINS)]
set chain_lines {}
foreach line [split [string trim [read $file]] "\n"] { lappend chain_lines [regexp -all -inline {\S+} $line] }
close $file

set free_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_dff\d$} [$inst getName]]} { lappend free_flops $inst }
}
set sinks_added {}
foreach register $registers {
  lassign $register name master - mate_name
  if {$mate_name eq "-"} { error "eco2 edit: no base register has the gating that $name needs" }
  set mate [find_inst $mate_name]
  set signature [gating [[$mate findITerm CLK] getNet]]

  # leaves with room and that gating, each with a register on a chain to stand beside
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set chained ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && $chained eq "" \
          && [chain_neighbours $chain_lines [$sink getName]] ne ""} { set chained $sink }
    }
    if {$chained eq "" || $loads >= $fanout_limit} continue
    if {[gating $net] ne $signature} continue
    lappend leaves [list $net $chained]
  }
  if {![llength $leaves]} { error "eco2 edit: no leaf with room has the gating of $mate_name" }

  # the flip-flop and leaf pair with the least wire to the leaf and to the register's cone
  set points [list [centre $mate]]
  foreach connect $connects {
    if {[lindex $connect 0] eq $name && [string match pin:* [lindex $connect 2]]} {
      set pin_name [string range [lindex $connect 2] 4 end]
      lappend points [centre [find_inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]]
    }
  }
  set best ""
  foreach flop $free_flops {
    lassign [centre $flop] x y
    set near ""
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$near eq "" || $distance < $near} { set near $distance }
    }
    if {$near > $reach} continue
    foreach leaf $leaves {
      lassign [centre [lindex $leaf 1]] leaf_x leaf_y
      set cost [expr {$near + 2 * (abs($x - $leaf_x) + abs($y - $leaf_y))}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $flop {*}$leaf $near]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} { error "eco2 edit: no spare flip-flop within reach of $name" }
  lassign $best flop leaf neighbour near
  set free_flops [lsearch -all -inline -not -exact $free_flops $flop]
  set register_spare($name) $flop
  $flop setDoNotTouch 0

  # clock, reset and scan as the neighbour on the leaf has them
  $leaf setDoNotTouch 0
  reconnect [$flop findITerm CLK] $leaf
  reconnect [$flop findITerm RESET_B] [[$mate findITerm RESET_B] getNet]
  reconnect [$flop findITerm SCE] [[$neighbour findITerm SCE] getNet]
  set index [chain_neighbours $chain_lines [$neighbour getName]]
  set next [find_inst [lindex $chain_lines [expr {$index + 1}] 2]]
  set link [[$neighbour findITerm Q] getNet]
  if {[[$next findITerm SCD] getNet] ne $link} {
    error "eco2 edit: [$next getName] does not follow [$neighbour getName] on its chain"
  }
  reconnect [$flop findITerm SCD] $link
  reconnect [$next findITerm SCD] [plan_net pin:$name/Q]
  set chain_lines [linsert $chain_lines [expr {$index + 1}] [list [lindex $chain_lines $index 0] [lindex $chain_lines $index 1] [$flop getName]]]
  $flop setDoNotTouch 1

  regexp {^spare_(\d+)_} [$flop getName] -> group
  lassign [centre $flop] x y
  lassign [centre $neighbour] leaf_x leaf_y
  lappend sinks_added [$flop getName]
  puts $record [format "%s %s %s %s %.1f leaf %s beside %s %.1f" $name [$flop getName] $group $master \
    [expr {double($near) / $dbu}] [$leaf getName] [$neighbour getName] [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]]
}
set file [open $::env(OUT)/scan_chains.txt w]
foreach line $chain_lines { puts $file [join $line] }
close $file
set file [open $::env(OUT)/sinks_added.txt w]
puts -nonewline $file [join $sinks_added \n]
close $file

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
      if {$near > $reach} continue
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
        set best_near $near
      }
    }
    if {$best eq ""} {
      set nearest ""
      foreach inst $free($master) {
        lassign [centre $inst] spare_x spare_y
        foreach point $base_points {
          set distance [expr {abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}]
          if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [$inst getName]
            set nearest_distance $distance
          }
        }
      }
      error [format "eco2 edit: no free %s within %.0f um of the cone of %s, nearest %s at %.1f um" \
        $master [expr {double($reach) / $dbu}] $name $nearest [expr {double($nearest_distance) / $dbu}]]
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

puts [format "eco2 edit: %d plan cells and %d registers on spares, farthest %.1f um, %d pins rewired, %d nets touched" \
  [llength $cells] [llength $registers] [expr {double($farthest) / $dbu}] [llength $connects] [llength $names]]
write_db $::env(OUT)/edit.odb
write_def $::env(OUT)/edit.def
