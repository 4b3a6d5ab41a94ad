# stitch 16 scan chains by location after a first global placement
# env: OUT (the chain list is written there)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# clock domain of a register: follow its clock net back through gates and buffers to a port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set by_domain [dict create clk {} ring_clk {} tap_tck {}]
# spare flip-flops have their clocks tied and stay off the chains
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $by_domain $port]} { error "scan stitch: [$inst getName] has no known clock ($port)" }
  lassign [$inst getLocation] x y
  dict lappend by_domain $port [list $inst $x $y]
}

# serpentine order: bands of 60 um from south to north, alternating direction
proc serpentine {entries} {
  set band [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# nearest clock gate above a register, or the clock port
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Registers behind one local clock gate follow each other, so that a shift path crosses
# between gated branches only where the chain moves on to the next gate. The tree keeps
# a gate's registers within a few picoseconds, while two gates can stand 0.2 ns apart and
# their shift paths then need hold cells. Groups go in serpentine order of their centres,
# and the registers of a group in serpentine order. Registers right behind a root gate or
# the clock port are spread over many leaves, and go one by one.
proc gate_order {entries} {
  set groups [dict create]
  set singles {}
  foreach entry $entries {
    lassign $entry inst x y
    set gate [clock_gate [$inst findITerm CLK]]
    if {$gate eq "" || [string match u_*_gate.u_icg [$gate getName]]} {
      lappend singles [list [list $entry] $x $y]
    } else {
      dict lappend groups [$gate getName] $entry
    }
  }
  set units $singles
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set count [llength $members]
    lappend units [list $members [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  }
  set order {}
  foreach members [serpentine $units] {
    lappend order {*}[serpentine $members]
  }
  return $order
}

# the last register that is no synchronizer first stage moves to the end, with its tag
proc tail_off_meta {members tags} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp {meta} [[lindex $members $index] getName]]} break
  }
  if {$index < 0 || $index == [llength $members] - 1} { return [list $members $tags] }
  set member [lindex $members $index]
  set tag [lindex $tags $index]
  set members [linsert [lreplace $members $index $index] end $member]
  set tags [linsert [lreplace $tags $index $index] end $tag]
  return [list $members $tags]
}

# the ring and test register domains lead chain 0, behind lockup latches
set order {}
set domains {}
foreach domain {tap_tck ring_clk clk} {
  set members [gate_order [dict get $by_domain $domain]]

  # A domain's last register feeds a lockup latch, which a synchronizer's first stage must
  # not. Its last other register moves to the end, since two first stages can stand last.
  set members [lindex [tail_off_meta $members $members] 0]
  foreach inst $members {
    lappend order $inst
    lappend domains $domain
  }
}

# Chain 0 opens with the core clock register nearest its scan input, ahead of the test
# and ring domains. With a test register first, scan_in[0] crossed into tap_tck: in the
# functional modes under the crossing's 8 ns bound, counted from the input's budget at the
# core clock's mean arrival, and in shift mode behind the hold cells that the test clock's
# later tree asked for, which left that path the design's least setup slack (+0.063 ns in
# run r11). Into a core clock register it has a whole period, and the crossing moves
# behind a lockup latch.
set input_box [[$block findBTerm "scan_in\[0\]"] getBBox]
set input_x [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
set input_y [expr {([$input_box yMin] + [$input_box yMax]) / 2}]
set head -1
set head_distance ""
foreach inst $order domain $domains index [lsearch -all $order *] {
  if {$domain ne "clk" || [regexp {meta} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
  if {$head_distance eq "" || $distance < $head_distance} {
    set head $index
    set head_distance $distance
  }
}
if {$head < 0} { error "scan stitch: no core clock register to open chain 0" }
set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
set domains [linsert [lreplace $domains $head $head] 0 clk]
puts [format "scan stitch: chain 0 opens with %s, %.1f um from scan_in\[0\]" \
  [[lindex $order 0] getName] [expr {$head_distance / double($dbu)}]]

set total [llength $order]
if {$total < $chain_count} { error "scan stitch: only $total registers" }
set latch_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_1]
set tie_master [$db findMaster sg13g2_tiehi]
set chains {}
set latches 0

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

proc move_to {new inst} {
  $new setLocation {*}[$inst getLocation]
  $new setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  # chain lengths differ by one register at most
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $order $first $last]
  set member_domains [lrange $domains $first $last]

  # a chain never ends on a synchronizer's first stage
  lassign [tail_off_meta $members $member_domains] members member_domains

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_domain ""
  set previous_inst ""
  set names {}
  foreach inst $members domain $member_domains {
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      move_to $latch $inst
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$latches"]
      move_to $tie $inst
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_${chain}_$latches"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set source [odb::dbNet_create $block "scan_lockup_q_${chain}_$latches"]
      [$latch findITerm Q] connect $source
      lappend names "lockup [$latch getName]"
      incr latches
    }
    [$inst findITerm SCD] connect $source
    set source [q_net $inst]
    lappend names "$domain [$inst getName]"
    set previous_domain $domain
    set previous_inst $inst
  }

  # the scan output port loses whatever held it low (a tie cell, perhaps behind buffers)
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach it [$out_net getITerms] {
    if {[$it isOutputSignal]} { $it disconnect }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  move_to $buffer $previous_inst
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $out_net
  lappend chains $names
}

# drop the tie cells and buffers that now drive nothing, back to the tie cells; spares stay
proc drives_nothing {inst} {
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    set net [$it getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { return 0 }
  }
  return 1
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[drives_nothing $inst]} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

set file [open $::env(OUT)/scan_chains.txt w]
set index 0
foreach names $chains {
  foreach entry $names { puts $file "$index $entry" }
  incr index
}
close $file
puts "scan stitch: $total registers in $chain_count chains, $latches lockup latches"
