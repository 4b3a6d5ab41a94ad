# ECO 1: the patched netlist's changes taken into release 1.3's final database
# env: OUT, START (the frozen final database), PLAN (written by eco1_diff.py), CHAINS (the
# frozen scan chain list)
source flow/read_corners.tcl
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8

set cells_added {}
set cells_removed {}
set touched_nets {}
set cones 0

proc note_net {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco1 edit: no instance $name in the database" }
  return $inst
}

proc new_inst {master name} {
  global db block cells_added
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "eco1 edit: no cell $master" }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} { error "eco1 edit: cannot create $name" }
  lappend cells_added $inst
  return $inst
}

# the net that a plan entry names: an ECO net, a pin's net, a port or a constant
set ties 0
proc plan_net {spec} {
  global block ties
  lassign [split $spec :] kind
  set name [string range $spec [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    pin {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "eco1 edit: no pin $name" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_net_[string map {/ _ \\ {}} $name]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco1 edit: no port $name" }
      return [$bterm getNet]
    }
    tie {
      incr ties
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [new_inst $master "eco1_tie_$ties"]
      set net [odb::dbNet_create $block "eco1_net_tie_$ties"]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
  error "eco1 edit: cannot read $spec"
}

proc reconnect {iterm net} {
  note_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note_net $net
}

# clock leaves below a gate or a clock port: nets of the tree that reach a register, gate
# or macro, with their sinks
proc clock_root {name} {
  global block
  if {[string match clock:* $name]} {
    return [[$block findBTerm [string range $name 6 end]] getNet]
  }
  return [[[find_inst $name] findITerm GCLK] getNet]
}

proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net $sinks }
  }
  return $leaves
}

# the leaf with room nearest to a point
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc leaf_with_room {root x y} {
  global fanout_limit
  set best ""
  set best_distance 0
  foreach {net sinks} [clock_leaves $root] {
    if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
    lassign [[driver_of $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# location to start from: the middle of the placed cells on an instance's nets
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 30} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# plan
set file [open $::env(PLAN)]
set plan [lmap line [split [read $file] "\n"] { regexp -all -inline {\S+} $line }]
close $file
set new_registers {}
set clock_moves {}
set enables {}
foreach words $plan {
  set words [lassign $words kind]
  switch -- $kind {
    register {
      lassign $words name master
      new_inst $master $name
      lappend new_registers $name
    }
    cell {
      set words [lassign $words name master]
      set inst [new_inst $master $name]
      foreach {pin spec} $words {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1 edit: $master has no pin $pin" }
        $iterm connect [plan_net $spec]
      }
    }
    connect {
      lassign $words name pin spec
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} { error "eco1 edit: $name has no pin $pin" }
      reconnect $iterm [plan_net $spec]
      if {$pin eq "GATE"} { lappend enables $name }
      if {$pin ne "RESET_B" || $name ni $new_registers} { incr cones }
    }
    port {
      lassign $words name spec
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { reconnect $iterm [odb::dbNet_create $block "eco1_net_old_$name"] }
      }
      set buffer [new_inst sg13g2_buf_2 "eco1_port_[string map {[ _ ] {}} $name]"]
      [$buffer findITerm A] connect [plan_net $spec]
      [$buffer findITerm X] connect $net
      note_net $net
      incr cones
    }
    clock {
      lappend clock_moves {*}$words
    }
    "" {}
    default { error "eco1 edit: unknown plan entry $kind" }
  }
}
puts "eco1 edit: [llength $cells_added] cells taken from the patched netlist, $cones cones reconnected"

# Cells that the ECO adds start in the middle of their placed neighbours, a few rounds
# over, so that a cone lies between its leaves and its register.
# A cell that patches a pin of a start cell goes right next to it.
foreach inst $cells_added {
  if {![string match eco1_patch_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst && [[$load getInst] getPlacementStatus] ne "NONE"} {
        $inst setLocation {*}[[$load getInst] getLocation]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
set floating [lmap inst $cells_added { expr {[string match eco1_patch_* [$inst getName]] ? [continue] : $inst} }]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $floating {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

# clocks of new and moved registers: a leaf of the right gate with room under the fanout limit
foreach {name gate_name} $clock_moves {
  set register [find_inst $name]
  lassign [$register getLocation] x y
  set leaf [leaf_with_room [clock_root $gate_name] $x $y]
  if {$leaf eq ""} { error "eco1 edit: no leaf of $gate_name has room for $name" }
  reconnect [$register findITerm CLK] $leaf
  puts "eco1 edit: $name clocked from [$leaf getName] below $gate_name"
}

# scan for new registers: the test enable of a register on the same leaf, and a place in
# the chain at the end of the group of the same local gate
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set chains {}
set file [open $::env(CHAINS)]
foreach line [split [string trim [read $file]] "\n"] {
  lappend chains [regexp -all -inline {\S+} $line]
}
close $file

foreach name $new_registers {
  set register [find_inst $name]
  set leaf [[$register findITerm CLK] getNet]
  set gate [clock_gate_of [$register findITerm CLK]]
  set alone [expr {$gate eq "" || [string match u_*_gate.u_icg [$gate getName]]}]
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach iterm [$leaf getITerms] {
    set peer [$iterm getInst]
    if {$peer ne $register && [$peer findITerm SCE] ne "NULL" && [[$peer findITerm SCE] getNet] ne "NULL"} {
      set scan_enable [[$peer findITerm SCE] getNet]
      break
    }
  }
  [$register findITerm SCE] connect $scan_enable

  # last chain member behind the same gate; behind a root gate, where registers stand
  # alone in the chain, the nearest one
  lassign [$register getLocation] x y
  set after -1
  set best_distance 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] chain domain member
    if {$domain eq "lockup"} continue
    set peer [$block findInst $member]
    if {$peer eq "NULL" || [clock_gate_of [$peer findITerm CLK]] ne $gate} continue
    lassign [$peer getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    set next [lindex $chains [expr {$index + 1}]]
    set at_boundary [expr {$next eq "" || [lindex $next 0] ne $chain || [lindex $next 1] eq "lockup"
                            || [clock_gate_of [[find_inst [lindex $next 2]] findITerm CLK]] ne $gate}]
    if {!$at_boundary && !$alone} continue
    if {$after < 0 || $distance < $best_distance} {
      set after $index
      set best_distance $distance
    }
  }
  if {$after < 0} { error "eco1 edit: no chain place for $name" }
  lassign [lindex $chains $after] chain domain member

  # the new register takes the scan input of the member's successor, and feeds it
  set next [lindex $chains [expr {$after + 1}]]
  if {$next ne "" && [lindex $next 0] eq $chain} {
    set successor [find_inst [lindex $next 2]]
    set scan_pin [$successor findITerm [expr {[lindex $next 1] eq "lockup" ? "D" : "SCD"}]]
  } else {
    set successor [find_inst "scan_out_buffer_$chain"]
    set scan_pin [$successor findITerm A]
  }
  [$register findITerm SCD] connect [$scan_pin getNet]
  note_net [$scan_pin getNet]
  reconnect $scan_pin [plan_net "pin:$name/Q"]
  set chains [linsert $chains [expr {$after + 1}] [list $chain $domain $name]]
  puts "eco1 edit: $name in scan chain $chain after $member"
}

set file [open $::env(OUT)/scan_chains.txt w]
foreach entry $chains { puts $file [join $entry] }
close $file

# sweep: cells whose outputs now drive nothing go, back along their inputs; a diode alone
# on a net is no load
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
  }
  return $count
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  set name [$master getName]
  if {[string match sg13g2_*df* $name] || [string match sg13g2_dll* $name]} { return 0 }
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [loads $net]} { return 0 }
  }
  return 1
}

set candidates [dict keys $touched_nets]
while {[llength $candidates]} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![sweepable $inst]} continue
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net ne "NULL" && ![$input isOutputSignal] && [$input_net getSigType] ni {POWER GROUND}} {
          lappend next [$input_net getName]
          note_net $input_net
        }
      }
      # diodes on the dead nets go with their driver
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {![$output isOutputSignal] || $output_net eq "NULL"} continue
        foreach load [$output_net getITerms] {
          if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend cells_removed [[$load getInst] getName]
            odb::dbInst_destroy [$load getInst]
          }
        }
      }
      lappend cells_removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  set candidates [lsort -unique $next]
}

# nets left with no pin at all
set nets_removed 0
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched_nets $net_name
    incr nets_removed
  }
}

foreach inst $cells_added {
  foreach iterm [$inst getITerms] { note_net [$iterm getNet] }
}
global_connect

# record of the edit for the later stages and the sign-off exceptions
set file [open $::env(OUT)/eco1_nets.txt w]
foreach net_name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { puts $file $net_name }
}
close $file
set file [open $::env(OUT)/eco1_cells.txt w]
foreach inst $cells_added { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $cells_removed { puts $file "removed $name" }
foreach {name gate} $clock_moves { puts $file "clock $name $gate" }
foreach name $enables { puts $file "enable $name" }
close $file

puts "eco1 edit: cones $cones, cells added [llength $cells_added], cells removed [llength $cells_removed],\
  registers added [llength $new_registers], clock pins moved [expr {[llength $clock_moves] / 2 - [llength $new_registers]}],\
  nets to route [dict size $touched_nets], nets removed $nets_removed"
write_db $::env(OUT)/edit.odb
