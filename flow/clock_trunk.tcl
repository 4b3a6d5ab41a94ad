# the core clock's trunk at the least drive that keeps its timing
# The trunk runs from the clock port to the root gates and to the few registers that no
# gate holds. It toggles every cycle, with every gate closed too, so it is most of the idle
# load. The tree builder sized it for the spread of its sinks, with 16- and 8-fold buffers
# on short nets of a few gates (run r11: 7 of size 16 and 12 of size 8 among 65 buffers,
# 0.73 mW at idle against 0.63 mW in release 1.4, whose trunk had 2 of size 16). A buffer
# of size 16 draws about four times the internal power of one of size 4 on every edge.
# Each trunk buffer, from the ends of the trunk up to the port, takes the smallest size
# whose output slew stays within the limit and under which no arrival one stage further
# down moves later by more than the step below. The root depth is set after this, and
# the gated branches are balanced again on the global routes.
set trunk_slew_limit 0.12
set trunk_step 0.05
set trunk_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# trunk buffers in order from the port down: buffers reached through buffers only
proc trunk_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
      lappend found $inst
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  return $found
}

# the pins one stage below a buffer: the outputs of the cells that it drives, or the
# clock pins of the registers
proc stage_points {inst} {
  set points {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend points "[$load getName]/X"
    } elseif {[string match *gcp* $master]} {
      lappend points "[$load getName]/GCLK"
    } else {
      lappend points "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $points
}

proc stage_arrivals {points} {
  lmap point $points { pin_arrival clk [get_pins $point] }
}

proc size_trunk {} {
  global trunk_slew_limit trunk_step trunk_sizes
  estimate_parasitics -placement
  set changed {}
  foreach inst [lreverse [trunk_buffers]] {
    set name [$inst getName]
    set kept [[$inst getMaster] getName]
    set position [lsearch $trunk_sizes $kept]
    if {$position <= 0} continue
    set points [stage_points $inst]
    set before [stage_arrivals $points]
    set fits 0
    foreach cell [lrange $trunk_sizes 0 [expr {$position - 1}]] {
      replace_cell $name $cell
      estimate_parasitics -placement
      if {[get_property [get_pins $name/X] slew_max] > $trunk_slew_limit} continue
      set fits 1
      foreach old $before new [stage_arrivals $points] {
        if {$old ne "" && ($new eq "" || $new - $old > $trunk_step)} { set fits 0 }
      }
      if {$fits} break
    }
    if {!$fits} {
      replace_cell $name $kept
      estimate_parasitics -placement
      continue
    }
    lappend changed "$name $kept>[[$inst getMaster] getName]"
  }
  puts "clock trunk: [llength $changed] buffers sized down: [join $changed {, }]"
}
