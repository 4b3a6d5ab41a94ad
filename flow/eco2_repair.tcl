# ECO 2: repair of the bars that the check found missed, on the touched nets only, with
# free spare buffers and inverter pairs within reach of the net; no cell is added, removed,
# moved or resized
# env: OUT (edit.odb, edit.def and touched.txt rewritten), THREADS, REACH_UM
source flow/eco2_timing.tcl
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(REACH_UM) * $dbu}]
set path_count 20

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# free spares: inputs still on their group's tie nets
proc free_spares {master} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^spare_\d+_(high|low)$} [$net getName]]} { set free 0 }
    }
    if {$free} { lappend spares $inst }
  }
  return $spares
}

# the free spare nearest to a point, within reach of a pin of the net
proc nearest_spare {master point net} {
  global reach used
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [centre [$iterm getInst]] }
  set best ""
  foreach inst [free_spares $master] {
    if {[info exists used([$inst getName])]} continue
    set spot [centre $inst]
    set near ""
    foreach pin $pins {
      set gap [distance $spot $pin]
      if {$near eq "" || $gap < $near} { set near $gap }
    }
    if {$near > $reach} continue
    set cost [distance $spot $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "eco2 repair: no free $master within reach of [$net getName]" }
  set used([$best getName]) 1
  return $best
}

set touched [dict create]
foreach name [split [string trim [read [set file [open $::env(OUT)/touched.txt]]]] "\n"] {
  if {$name ne ""} { dict set touched $name 1 }
}
close $file

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $keep
}

set repair_count 0
proc new_net {} {
  global block repair_count
  incr repair_count
  return [odb::dbNet_create $block eco2_repair_$repair_count]
}

# the database pins of a timing path, in order
proc path_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm ne "NULL"} { lappend pins $iterm }
  }
  return $pins
}

set record [open $::env(OUT)/repairs.txt w]
set repaired [dict create]

# Setup and enables: a touched net on the path is relieved of its loads off the path by a
# spare buffer at its driver, or, with no such load, driven through one.
proc repair_late {path} {
  global touched repaired record dbu
  set pins [path_pins $path]
  foreach driver $pins load [lrange $pins 1 end] {
    if {$load eq "" || ![$driver isOutputSignal]} continue
    set net [$driver getNet]
    if {$net eq "NULL" || ![dict exists $touched [$net getName]]} continue
    if {[dict exists $repaired [$net getName]]} { return 1 }
    set side {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $load} { lappend side $iterm }
    }
    set moved [expr {[llength $side] ? $side : [list $load]}]
    if {[catch {nearest_spare sg13g2_buf_4 [centre [$driver getInst]] $net} buffer]} {
      puts $record "[get_full_name [get_property $path endpoint]] [$net getName] not mended: $buffer"
      return 0
    }
    set output [new_net]
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm X] $output
    foreach iterm $moved { reconnect $iterm $output }
    dict set repaired [$net getName] 1
    set kind [expr {[llength $side] ? "off the path" : "on the path"}]
    puts $record [format "%s %s buffer %s at %.1f um from the driver, %d loads %s to %s" [get_full_name [get_property $path endpoint]] \
      [$net getName] [$buffer getName] [expr {double([distance [centre $buffer] [centre [$driver getInst]]]) / $dbu}] \
      [llength $moved] $kind [$output getName]]
    return 1
  }
  return 0
}

# hold: an inverter pair in front of an endpoint whose own net is touched
proc repair_early {path} {
  global touched repaired record dbu used
  set pins [path_pins $path]
  set endpoint [lindex $pins end]
  set net [$endpoint getNet]
  if {$net eq "NULL" || ![dict exists $touched [$net getName]]} { return 0 }
  set name [get_full_name [get_property $path endpoint]]
  if {[dict exists $repaired $name]} { return 1 }
  set point [centre [$endpoint getInst]]
  if {[catch {nearest_spare sg13g2_inv_1 $point $net} first]} {
    puts $record "$name [$net getName] not mended: $first"
    return 0
  }
  if {[catch {nearest_spare sg13g2_inv_1 $point $net} second]} {
    unset used([$first getName])
    puts $record "$name [$net getName] not mended: $second"
    return 0
  }
  dict set repaired $name 1
  set middle [new_net]
  set output [new_net]
  reconnect [$first findITerm A] $net
  reconnect [$first findITerm Y] $middle
  reconnect [$second findITerm A] $middle
  reconnect [$second findITerm Y] $output
  reconnect $endpoint $output
  puts $record [format "%s %s inverters %s %s at %.1f and %.1f um from the endpoint" [get_full_name [get_property $path endpoint]] \
    [$net getName] [$first getName] [$second getName] [expr {double([distance [centre $first] $point]) / $dbu}] \
    [expr {double([distance [centre $second] $point]) / $dbu}]]
  return 1
}

# failing paths of every bar that cross a touched net
if {![llength $timed_nets]} { error "eco2 repair: no touched net is timed" }
set late {}
set early {}
foreach {mode scene} $scenes {
  set_mode $mode
  lappend late {*}[find_timing_paths -scenes $scene -path_delay max -slack_max $setup_limit -group_path_count $path_count \
    -through $timed_nets]
  lappend early {*}[find_timing_paths -scenes $scene -path_delay min -slack_max $hold_limit -group_path_count $path_count \
    -through $timed_nets]
}
set_mode func
foreach gate $root_gates {
  lappend late {*}[find_timing_paths -scenes enable -path_delay max -slack_max $enable_limit -to [get_pins $gate/GATE] \
    -through $timed_nets]
}
if {![llength $late] && ![llength $early]} {
  close $record
  error "eco2 repair: no failing path crosses a touched net"
}

set unmended 0
foreach path $late {
  if {![repair_late $path]} { incr unmended }
}
foreach path $early {
  if {![repair_early $path]} { incr unmended }
}
close $record
if {!$repair_count} { error "eco2 repair: no failing path crosses a touched net that can be repaired" }

# the touched nets lose their wiring, as in the edit stage
set names [lsort [dict keys $touched]]
foreach name $names {
  set net [$block findNet $name]
  if {[$net isSpecial]} { error "eco2 repair: the repair touches the supply net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open $::env(OUT)/touched.txt w]
puts -nonewline $file [join $names \n]
close $file

puts [format "eco2 repair: %d failing paths, %d new nets, %d paths with no touched net to mend, %d nets touched" \
  [expr {[llength $late] + [llength $early]}] $repair_count $unmended [llength $names]]
write_db $::env(OUT)/edit.odb
write_def $::env(OUT)/edit.def
