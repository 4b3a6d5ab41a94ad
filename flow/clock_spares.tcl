# clock leaves with room beside the spare groups
# A fix in metal only clocks a spare flip-flop from a leaf near its group. For each group
# and each root gate with a register within 100 um of the group's centre, a leaf of that
# gate's branch with at most 6 sinks (two free places under the fanout limit of 8) must
# stand within 50 um of the group. Where none does, the nearest leaf of the branch gives
# the sinks nearest the group to a new buffer of its own master on its own input net,
# placed beside the group, so the sinks keep their clock gate and about their depth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set leaf_limit 6
set around [expr {100 * $dbu}]
set near [expr {50 * $dbu}]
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
        if {abs($x - $gx) + abs($y - $gy) <= $around} {
          set close 1
          break
        }
      }
      if {$close} break
    }
    if {!$close} continue

    # a buffer leaf with room near the group already
    set met 0
    set nearest ""
    set least Inf
    foreach leaf $leaves {
      lassign [inst_centre $leaf] x y
      set gap [expr {abs($x - $gx) + abs($y - $gy)}]
      set is_buffer [string match sg13g2_buf_* [[$leaf getMaster] getName]]
      if {$is_buffer && $gap <= $near && [llength [loads_of [[$leaf findITerm X] getNet]]] <= $leaf_limit} {
        set met 1
        break
      }
      # a new buffer goes on the leaf's input net, or below a clock gate that drives registers
      set input [expr {$is_buffer ? [[$leaf findITerm A] getNet] : [[$leaf findITerm GCLK] getNet]}]
      if {$is_buffer && [llength [loads_of $input]] >= $fanout_limit} continue
      if {$gap < $least} {
        set least $gap
        set nearest $leaf
      }
    }
    if {$met} continue
    if {$nearest eq ""} { error "clock spares: no leaf of [$gate getName] can take a buffer for group $label" }

    set is_buffer [string match sg13g2_buf_* [[$nearest getMaster] getName]]
    if {$is_buffer} {
      set master [$nearest getMaster]
      set input [[$nearest findITerm A] getNet]
      set output [[$nearest findITerm X] getNet]
    } else {
      set master [[ord::get_db] findMaster sg13g2_buf_2]
      set output [[$nearest findITerm GCLK] getNet]
      set input $output
    }

    # the sinks nearest the group, about half of the leaf's, at most 6
    set ranked {}
    foreach iterm [register_sinks $output] {
      lassign [inst_centre [$iterm getInst]] x y
      lappend ranked [list $iterm [expr {abs($x - $gx) + abs($y - $gy)}]]
    }
    set total [llength [loads_of $output]]
    set moved [expr {min($leaf_limit, max(1, ($total + 1) / 2, $total - $leaf_limit), [llength $ranked])}]
    # a leaf that would give away its every load moves to the group instead
    if {$is_buffer && $moved == $total} {
      $nearest setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$y1 + $row_height}]
      $nearest setPlacementStatus PLACED
      puts [format "clock spares: group %s, %s: %s with %d sinks moves from %.1f um" $label \
        [$gate getName] [$nearest getName] $total [expr {$least / double($dbu)}]]
      incr added
      continue
    }
    set name clk_spare_${label}_$count
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    foreach item [lrange [lsort -integer -index 1 $ranked] 0 [expr {$moved - 1}]] {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$y1 + $row_height}]
    $buffer setPlacementStatus PLACED
    puts [format "clock spares: group %s, %s: %s takes %d of %d sinks from %s at %.1f um" $label \
      [$gate getName] [$buffer getName] $moved $total [$nearest getName] [expr {$least / double($dbu)}]]
    incr count
    incr added
  }
}
detailed_placement
puts "clock spares: $added leaves added beside [dict size $boxes] spare groups"
