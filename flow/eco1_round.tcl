# a round of the ECO: cells as they stand, then only the new and resized ones placed and
# their nets routed again, every other cell held

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# cells new or resized since a snapshot, each noted in the stage's record
proc changed_since {before record} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      puts $record "added $name $master"
    } elseif {[dict get $before $name] ne $master} {
      lappend changed $inst
      puts $record "resized $name [dict get $before $name] $master"
    }
  }
  dict for {name master} $before {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} { puts $record "removed $name" }
  }
  return $changed
}

proc eco_round {before record {extra_nets {}}} {
  set block [ord::get_db_block]
  set touched [changed_since $before $record]
  puts "eco1 round: [llength $touched] cells new or resized, [llength $extra_nets] more nets"
  if {![llength $touched] && ![llength $extra_nets]} { return 0 }
  set start {}
  foreach inst [$block getInsts] {
    if {$inst in $touched} continue
    dict set start [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] ne [$inst getLocation]} { puts $record "moved $name" }
  }
  global_connect

  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  foreach net $extra_nets { dict set nets [$net getName] $net }
  global_route -start_incremental
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $record "rerouted [$net getName]"
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(OUT)/round_drc.rpt -droute_end_iter 64 -verbose 1
  return [llength $touched]
}
