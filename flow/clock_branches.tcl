# gated branches to one depth
# The tree is balanced on the placement estimate, which misses the detours of the clock
# wiring round the macro columns, so on routed wires the branches behind the root gates
# stand up to 0.16 ns apart, the memory groups' latest. Each branch is moved towards one
# target: a late gate takes its clock from further up its path, and an early one gets a
# buffer in front. An edit drops the wires of the nets it changes from the timing, so
# every move of a pass is chosen from the arrivals before the first.
source flow/clock_sinks.tcl
set branch_target 2.78
set branch_tolerance 0.04
# the insertion design target less a little for the routing that follows
set tail_limit 2.86
set fanout_limit 8
set register_slew 0.12

# register clock pins behind a net, through buffers and clock gates
proc branch_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_\d+|slgcp_1|lgcp_1)$} $master]} {
        set output [$inst findITerm [expr {[string match *gcp* $master] ? "GCLK" : "X"}]]
        if {[[$iterm getMTerm] getName] in {A CLK}} { lappend queue [$output getNet] }
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the step that a buffer in front of a clock gate adds, driving that gate alone
set pad_step {sg13g2_buf_2 0.12 sg13g2_buf_1 0.17}
# a branch with port registers may take its latest register up to here, and its mean up
# to this far past the target, for the port mean
set port_pad_limit 2.91
set port_overshoot 0.08

proc retune_branches {} {
  global branch_target branch_tolerance fanout_limit pad_step tail_limit port_pad_limit port_overshoot
  set block [ord::get_db_block]
  set moves {}
  set port_pins {}
  foreach pin [port_register_pins] { dict set port_pins [string map {\\ {}} [get_full_name $pin]] 1 }
  foreach gate [$block getInsts] {
    if {![string match u_*_gate.u_icg [$gate getName]]} continue
    set pins [branch_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} continue
    set mean [mean_arrival clk [get_pins $pins]]
    set offset [expr {$mean - $branch_target}]
    if {abs($offset) <= $branch_tolerance} continue
    set here [pin_arrival clk [get_pins [$gate getName]/CLK]]
    if {$offset > 0} {
      # the net up the path whose arrival takes off nearest the offset
      set best ""
      set best_miss [expr {abs($offset)}]
      set net [[$gate findITerm CLK] getNet]
      for {set level 0} {$level < 8} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        set earlier [expr {$here - [pin_arrival clk [get_pins [$driver getName]/A]]}]
        set trial [expr {abs($offset - $earlier)}]
        if {$trial < $best_miss && [llength [$net getITerms]] <= $fanout_limit} {
          set best $net
          set best_miss $trial
        }
      }
      if {$best ne "" && $best_miss < abs($offset) - 0.02} { lappend moves [list $gate climb $best $offset $best_miss] }
    } else {
      # A pad must not take the branch's latest register more than 0.02 ns past the
      # tail limit. The trim wins that back with one leaf move; a branch padded 0.054 ns
      # over it kept 2.954 ns of insertion. A branch with port registers may go further,
      # and take a pad that overshoots the target by up to 0.08 ns, since branches 0.04 to
      # 0.06 ns early, which a 0.12 ns pad overshoots, took the port mean to 2.734 ns.
      set latest 0.0
      set limit [expr {$tail_limit + 0.02}]
      set port_branch 0
      foreach pin $pins {
        set arrival [pin_arrival clk [get_pins $pin]]
        if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
        if {[dict exists $port_pins [string map {\\ {}} $pin]]} {
          set limit $port_pad_limit
          set port_branch 1
        }
      }
      set best ""
      set best_miss [expr {abs($offset)}]
      set accepted [expr {abs($offset) - 0.02}]
      if {$port_branch} { set accepted $port_overshoot }
      foreach {cell step} $pad_step {
        if {$latest + $step > $limit} continue
        set trial [expr {abs(-$offset - $step)}]
        if {$trial < $best_miss || ($port_branch && $best eq "" && $trial <= $accepted)} {
          set best $cell
          set best_miss $trial
        }
      }
      if {$best ne "" && $best_miss < $accepted} {
        lappend moves [list $gate pad $best $offset $best_miss]
      } else {
        puts [format "eco: branch %s %+.3f ns off, latest %.3f ns, left" [$gate getName] $offset $latest]
      }
    }
  }

  set changed {}
  foreach move $moves {
    lassign $move gate kind target offset predicted
    set clock_pin [$gate findITerm CLK]
    set home [$clock_pin getNet]
    if {$kind eq "climb" && [llength [$target getITerms]] > $fanout_limit} continue
    if {$kind eq "climb"} {
      $clock_pin disconnect
      $clock_pin connect $target
      lappend changed [$home getName] [$target getName]
      # buffers left driving nothing go
      set net $home
      while {[llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
      }
    } else {
      insert_buffer -buffer_cell $target -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name clk_branch_pad -net_name clk_branch_net
      lappend changed [$home getName] [[$clock_pin getNet] getName]
    }
    puts [format "eco: branch %s %+.3f ns off, %s, %.3f ns left by estimate" [$gate getName] $offset \
      [expr {$kind eq "climb" ? "clock taken nearer the root" : "$target in front"}] $predicted]
  }
  return $changed
}


# The first weak buffer above a net, through buffers and local clock gates up to the trunk's
# strongest buffers, becomes a buf_8. Where the chain has no weak buffer, a buffer that drives
# a single load right below a buf_16 is taken out, which saves a stage for everything below
# it. A root gate ends the walk, so that the pads of the branch step stay, and a buffer with a
# register below it earlier than the early floor is left, so that the skew does not grow.
set early_floor 2.55

proc chain_early {net} {
  set earliest 99.0
  foreach pin [branch_sinks $net] {
    set arrival [pin_arrival clk $pin]
    if {$arrival ne "" && $arrival < $earliest} { set earliest $arrival }
  }
  return $earliest
}

proc chain_above {net} {
  set chain {}
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match u_*_gate.u_icg [$driver getName]] || $master eq "sg13g2_buf_16"} break
    lappend chain [list $driver $net]
    if {[string match *gcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return $chain
}

proc strengthen_chain {net} {
  set chain [chain_above $net]
  foreach link $chain {
    lassign $link driver output
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_[124]$} $master]} {
      if {[chain_early $output] < $::early_floor} { return {} }
      set input [[$driver findITerm A] getNet]
      replace_cell [$driver getName] sg13g2_buf_8
      puts "eco: chain above [$net getName], [$driver getName] from $master to sg13g2_buf_8"
      return [list [$output getName] [$input getName]]
    }
  }
  foreach link $chain {
    lassign $link driver output
    if {[[$driver getMaster] getName] ne "sg13g2_buf_8"} continue
    if {[llength [$output getITerms]] != 2} continue
    set input [[$driver findITerm A] getNet]
    set upper [driver_of $input]
    if {$upper eq "" || [[$upper getMaster] getName] ne "sg13g2_buf_16"} continue
    if {[chain_early $output] < $::early_floor} { return {} }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $driver} continue
      $iterm disconnect
      $iterm connect $input
    }
    puts "eco: chain above [$net getName], [$driver getName] taken out below [$upper getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    return [list [$input getName]]
  }
  return {}
}

# late leaves one level nearer the root
# The late registers of a leaf net move to the net above its buffer, where the fanout
# limit allows, and a buffer left driving nothing goes.
proc trim_tail {limit} {
  global fanout_limit
  set block [ord::get_db_block]
  set late {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [pin_arrival clk $pin]
    if {$arrival eq "" || $arrival <= $limit} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    dict lappend late [[$iterm getNet] getName] $iterm
  }
  set changed {}
  dict for {name iterms} $late {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set above [[$driver findITerm A] getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set room [expr {$fanout_limit - ([llength [$above getITerms]] - 1)}]
    # registers go only under the strongest buffer, never under a clock gate, to keep
    # the clock pins' slew within 150 ps at the typical corner
    set upper_driver [driver_of $above]
    # a weak leaf right below a local clock gate can move nowhere, so it is made stronger
    set leaf_master [[$driver getMaster] getName]
    if {$upper_driver ne "" && [string match *gcp* [[$upper_driver getMaster] getName]]
        && [regexp {^sg13g2_buf_[124]$} $leaf_master]} {
      replace_cell [$driver getName] sg13g2_buf_8
      lappend changed $name [$above getName]
      puts "eco: leaf $name below [$upper_driver getName], [$driver getName] from $leaf_master to sg13g2_buf_8"
      continue
    }
    if {$upper_driver eq "" || [[$upper_driver getMaster] getName] ne "sg13g2_buf_16"} { set room -1 }
    # A leaf that the tree step placed beside a spare group keeps a register, or the group
    # loses its leaf with room.
    set spare_leaf [string match clk_spare_* [$driver getName]]
    if {$spare_leaf && [llength $iterms] == $loads} { set room -1 }
    if {$loads == [llength $iterms] && $loads <= $room + 1} {
      # the whole leaf, in the buffer's place
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        $iterm disconnect
        $iterm connect $above
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    } elseif {[llength $iterms] <= $room} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $above
      }
      lappend changed $name
    } else {
      # else the leaf's buffer itself one level up, and where it can move nowhere, a weak
      # buffer in the chain above it made stronger
      set parent [driver_of $above]
      if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
        lappend changed {*}[strengthen_chain $above]
        continue
      }
      set higher [[$parent findITerm A] getNet]
      if {[llength [$higher getITerms]] - 1 >= $fanout_limit} {
        lappend changed {*}[strengthen_chain $above]
        continue
      }
      # a strong driver, so that the extra load does not delay the leaf's neighbours
      set higher_driver [driver_of $higher]
      if {$higher_driver eq ""} continue
      if {![regexp {^sg13g2_buf_(8|16)$} [[$higher_driver getMaster] getName]]} {
        # a weak buffer in the chain above a late leaf, with nothing else to drive, is
        # made stronger instead
        set weak [[$higher_driver getMaster] getName]
        if {[regexp {^sg13g2_buf_[124]$} $weak] && [llength [$higher getITerms]] - 1 == 1} {
          replace_cell [$higher_driver getName] sg13g2_buf_8
          lappend changed [$higher getName] [[[$higher_driver findITerm A] getNet] getName]
          puts "eco: leaf $name, [$higher_driver getName] from $weak to sg13g2_buf_8"
        } else {
          lappend changed {*}[strengthen_chain $above]
        }
        continue
      }
      set pin [$driver findITerm A]
      $pin disconnect
      $pin connect $higher
      lappend changed [$higher getName]
      lappend changed [$above getName]
      puts "eco: leaf $name, its buffer to [$higher getName]"
      continue
    }
    lappend changed [$above getName]
    puts "eco: leaf $name, [llength $iterms] of $loads registers to [$above getName]"
  }
  return $changed
}

# registers with a slow clock edge
# A leaf moved up by trim_tail on the global routes can stand far from its new driver: one
# 310 um away read 152 ps of slew on the flow's extraction and 181 ps in sign-off, whose
# limit is 150 ps. A weak leaf buffer is first made stronger, which also makes its
# registers earlier; a buffer beside the register, which makes it later by about 0.18 ns,
# serves only where the leaf is strong already or the first pass left the slew too high.
proc buffer_slow_registers {resize} {
  global register_slew
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $register_slew} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend slow [[$iterm getNet] getName] [list $pin $iterm $slew]
  }
  set changed {}
  dict for {name pins} $slow {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$resize && $driver ne "" && [regexp {^sg13g2_buf_[124]$} [[$driver getMaster] getName]]} {
      set weak [[$driver getMaster] getName]
      replace_cell [$driver getName] sg13g2_buf_8
      lappend changed $name [[[$driver findITerm A] getNet] getName]
      puts [format "eco: leaf %s with %d slow registers, %s from %s to sg13g2_buf_8" $name [llength $pins] [$driver getName] $weak]
      continue
    }
    foreach entry $pins {
      lassign $entry pin iterm slew
      set register [$iterm getInst]
      lassign [$register getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [get_full_name $pin]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_slew_pad -net_name clk_slew_net
      lappend changed $name [[$iterm getNet] getName]
      puts [format "eco: %s clock slew %.3f ns, a buffer beside it" [$register getName] $slew]
    }
  }
  return $changed
}
