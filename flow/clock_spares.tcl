# clock leaves with room beside the spare groups
# A fix in metal only clocks a spare flip-flop from a leaf near its group. For each group
# and each root gate with at least 4 registers within 100 um of the group's centre, a leaf
# of that gate's branch with at most 6 sinks (two free places under the fanout limit of 8)
# must stand within 50 um of the group. Where none does, a leaf with room moves towards the
# group, or a full leaf gives the sinks nearest the group to a new buffer of its own master
# at its own depth beside the group, so the sinks keep their enable and about their arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set leaf_limit 6
set around [expr {100 * $dbu}]
set around_count 4
# 5 um inside the 50 um rule, for the legalization and repair that follow
set near [expr {45 * $dbu}]
set move_limit [expr {160 * $dbu}]
set move_to [expr {35 * $dbu}]
set sink_limit [expr {120 * $dbu}]
set split_limit [expr {200 * $dbu}]
set far_limit [expr {250 * $dbu}]
set moved_leaves {}
set row_height [expr {round(3.78 * $dbu)}]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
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

# drivers of register clock pins below each root gate, through buffers and local gates
proc branch_leaves {gate} {
  set leaves {}
  set queue [list [$gate findITerm GCLK]]
  while {[llength $queue]} {
    set queue [lassign $queue output]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [$inst findITerm X]
      } elseif {[string match sg13g2_*lgcp_1 $master]} {
        lappend queue [$inst findITerm GCLK]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} { lappend leaves [$output getInst] }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK" \
        && ![string match sg13g2_*gcp_1 [[$inst getMaster] getName]]} { lappend sinks $iterm }
  }
  return $sinks
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match u_*_gate.u_icg [$inst getName]]} { lappend gates $inst }
}

set added 0
set made {}
dict for {label box} $boxes {
  lassign $box x0 y0 x1 y1
  set gx [expr {($x0 + $x1) / 2}]
  set gy [expr {($y0 + $y1) / 2}]
  set count 0
  foreach gate $gates {
    set leaves [branch_leaves $gate]

    # root gates with registers around the group
    set close 0
    foreach leaf $leaves {
      foreach iterm [register_sinks [[$leaf findITerm [expr {[string match *gcp* [[$leaf getMaster] getName]] ? "GCLK" : "X"}]] getNet]] {
        lassign [inst_centre [$iterm getInst]] x y
        if {abs($x - $gx) + abs($y - $gy) <= $around && [incr close] >= $around_count} break
      }
      if {$close >= $around_count} break
    }
    if {$close < $around_count} continue

    # a buffer leaf with room near the group already, else the nearest one with room and
    # the nearest one of all
    set met 0
    set roomy ""
    set roomy_gap Inf
    set candidates {}
    foreach leaf $leaves {
      if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
      lassign [inst_centre $leaf] x y
      set gap [expr {abs($x - $gx) + abs($y - $gy)}]
      set sinks [llength [loads_of [[$leaf findITerm X] getNet]]]
      if {$sinks <= $leaf_limit && $gap <= $near} {
        set met 1
        break
      }
      if {$sinks <= $leaf_limit && $gap < $roomy_gap} {
        set roomy $leaf
        set roomy_gap $gap
      }
      if {$sinks > $leaf_limit && $gap <= $split_limit} { lappend candidates [list $leaf $gap] }
    }
    if {$met} continue

    # A leaf with room up to 160 um away moves to 35 um from the group, towards where it
    # stood, where its sinks stay within 120 um of it, so no sink changes its driver. Splitting such a leaf instead had made its
    # registers 0.16 ns late behind a buffer 139 um away and a slew pad each.
    set far_roomy [expr {$roomy_gap <= $far_limit ? $roomy : ""}]
    set far_gap $roomy_gap
    if {$roomy ne "" && $roomy_gap <= $move_limit} {
      lassign [inst_centre $roomy] x y
      set step [expr {double($roomy_gap - $move_to) / $roomy_gap}]
      set new_x [expr {round($x - ($x - $gx) * $step)}]
      set new_y [expr {round($y - ($y - $gy) * $step)}]
      foreach iterm [register_sinks [[$roomy findITerm X] getNet]] {
        lassign [inst_centre [$iterm getInst]] sx sy
        if {abs($sx - $new_x) + abs($sy - $new_y) > $sink_limit} { set roomy "" ; break }
      }
    }
    if {$roomy ne "" && $roomy_gap <= $move_limit} {
      set width [[$roomy getMaster] getWidth]
      $roomy setLocation [expr {$new_x - $width / 2}] $new_y
      $roomy setPlacementStatus PLACED
      lappend moved_leaves $roomy
      puts [format "clock spares: group %s, %s: %s moves %.1f um towards it" $label [$gate getName] \
        [$roomy getName] [expr {($roomy_gap - $move_to) / double($dbu)}]]
      incr added
      continue
    }
    # Else a nearby leaf gives its sinks nearest the group to a new buffer of its own
    # master beside the group, at its own depth: on the leaf's input net where a buffer
    # drives it, or below a copy of its local clock gate, since a gate drives one buffer
    # at most (a second one beside a leaf below a gate took the gate's output slew to
    # 0.31 ns and its registers 0.15 ns late). The nearest leaf whose driver has room serves.
    set source ""
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 9] {
      lassign $candidate nearest least
      set master [$nearest getMaster]
      set output [[$nearest findITerm X] getNet]
      set input [[$nearest findITerm A] getNet]
      set parent [driver_of $input]
      if {$parent eq ""} continue
      set name clk_spare_${label}_$count
      set copy ""
      if {[string match sg13g2_buf_* [[$parent getMaster] getName]]} {
        if {[llength [loads_of $input]] >= $fanout_limit} continue
        set source $input
        break
      }
      if {![string match sg13g2_*lgcp_1 [[$parent getMaster] getName]]} continue
      # a gate whose clock net is full takes its copy's clock one buffer higher, which
      # makes the copy's registers earlier by that buffer
      set clock [[$parent findITerm CLK] getNet]
      if {[llength [loads_of $clock]] >= $fanout_limit} {
        set above [driver_of $clock]
        if {$above eq "" || ![string match sg13g2_buf_* [[$above getMaster] getName]]} continue
        set clock [[$above findITerm A] getNet]
        if {[llength [loads_of $clock]] >= $fanout_limit} continue
      }
      set copy [odb::dbInst_create $block [$parent getMaster] ${name}_gate]
      [$copy findITerm CLK] connect $clock
      foreach pin {GATE SCE} {
        set net [[$parent findITerm $pin] getNet]
        if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
      }
      set source [odb::dbNet_create $block ${name}_gated]
      $source setSigType CLOCK
      [$copy findITerm GCLK] connect $source
      $copy setLocation [expr {$gx - [[$parent getMaster] getWidth] / 2}] [expr {$y1 + 2 * $row_height}]
      $copy setPlacementStatus PLACED
      break
    }
    # with no full leaf within 200 um, a leaf with room up to 250 um away moves however far
    # its sinks are
    if {$source eq "" && $far_roomy ne ""} {
      lassign [inst_centre $far_roomy] x y
      set step [expr {double($far_gap - $move_to) / $far_gap}]
      $far_roomy setLocation [expr {round($x - ($x - $gx) * $step) - [[$far_roomy getMaster] getWidth] / 2}] \
        [expr {round($y - ($y - $gy) * $step)}]
      $far_roomy setPlacementStatus PLACED
      puts [format "clock spares: group %s, %s: %s moves %.1f um towards it, its sinks left farther" $label \
        [$gate getName] [$far_roomy getName] [expr {($far_gap - $move_to) / double($dbu)}]]
      incr added
      continue
    }
    if {$source eq ""} {
      puts "clock spares: group $label, [$gate getName]: no leaf nearby can give sinks"
      continue
    }

    # the sinks nearest the group, about half of the leaf's, at most 6
    set ranked {}
    foreach iterm [register_sinks $output] {
      lassign [inst_centre [$iterm getInst]] x y
      lappend ranked [list $iterm [expr {abs($x - $gx) + abs($y - $gy)}]]
    }
    set total [llength [loads_of $output]]
    set moved [expr {min($leaf_limit, max(1, ($total + 1) / 2, $total - $leaf_limit), [llength $ranked])}]
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach item [lrange [lsort -integer -index 1 $ranked] 0 [expr {$moved - 1}]] {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$y1 + $row_height}]
    $buffer setPlacementStatus PLACED
    puts [format "clock spares: group %s, %s: %s takes %d of %d sinks from %s at %.1f um%s" $label \
      [$gate getName] [$buffer getName] $moved $total [$nearest getName] [expr {$least / double($dbu)}] \
      [expr {$copy ne "" ? ", below [$copy getName], a copy of [$parent getName]" : ""}]]
    incr count
    incr added
  }
}
detailed_placement
puts "clock spares: $added leaves added beside [dict size $boxes] spare groups"
