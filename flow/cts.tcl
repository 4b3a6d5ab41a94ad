# clock tree, then setup and hold repair against the propagated clocks
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/place.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count 8
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_decap_* sg13g2_fill_*}

source flow/clock_sinks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root gates beside the clock root
# The unit and memory-group gates stand together at the height of the registers' centre,
# in the corridor west of the coefficient column, where the clock enters from the south.
# Every gated branch then starts from one point, and the tree above the gates is a short
# trunk that does not follow the placement.
set sum_y 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} continue
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set centre_y [expr {round($sum_y / $count)}]
set lb_east 0
set cb_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[string match u_lbuf.* $name]} { set lb_east [expr {max($lb_east, [$box xMax])}] }
  if {[string match u_cbuf.* $name]} { set cb_west [expr {min($cb_west, [$box xMin])}] }
}
set centre_x [expr {($lb_east + $cb_west) / 2}]
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match u_*_gate.u_icg [$inst getName]]} { lappend root_gates $inst }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]

# two columns a row apart, legalized in place
set row_height [expr {round(3.78 * $dbu)}]
set index 0
foreach inst $root_gates {
  set x [expr {$centre_x + (($index % 2) ? 4 : -12) * $dbu}]
  set y [expr {$centre_y + ($index / 2 - [llength $root_gates] / 4) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
}
puts [format "clock root: %d gates at %.1f %.1f um, the centre of %d registers" [llength $root_gates] \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $count]

# tree
# Clusters of 8 keep every clock driver within the Liberty fanout limit. The root and
# local gates stay single so that the gating matches the netlist. A skew bound of 0.2 ns
# gives a shallower tree than 0.15 ns (3.0 ns deep at the estimate), and the root cells
# below then set its depth.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.2 -no_gate_clones
report_cts

proc clock_mean {clock} {
  mean_arrival $clock [all_registers -clock $clock -clock_pins]
}

# macros one level early
# A leaf buffer that drives only macro clock pins is taken out and its pins move to the net
# above, so the macros are clocked about 0.2 ns before the registers around them. That time
# goes to the read paths (6.5 ns clock to output) and to hold into the macro inputs, and
# keeps the skew within its limit. A move that would pass the fanout limit, or bring a macro
# more than 0.25 ns ahead of the registers' mean, is left out.
estimate_parasitics -placement
set register_mean [clock_mean clk]
set fanout_limit 8
set lead_limit 0.25
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend leaf_nets [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $leaf_nets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set only_macros 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} { set only_macros 0 }
  }
  if {!$only_macros} continue
  set arrival [pin_arrival clk [get_pins [$driver getName]/A]]
  if {$arrival eq "" || $arrival < $register_mean - $lead_limit} continue
  set above [[$driver findITerm A] getNet]
  set above_loads [expr {[llength [$above getITerms]] - 1}]
  if {$above_loads - 1 + [llength $loads] > $fanout_limit} continue
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $above
  }
  puts "macro clock: [llength $loads] pins from [$driver getName] to [$above getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

source flow/clock_spares.tcl

# the trunk's buffers at the least drive that keeps its timing, before the root depth is set
source flow/clock_trunk.tcl
size_trunk

# scan enable tree
# scan_en and scan_mode are held constant in every mode, so repair never sees their slew.
# They are freed for one pass, before the constraints are read again below.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design

# port budgets follow the built tree
estimate_parasitics -placement
source flow/modes.tcl

# root depth
# At the end of the flow the port registers' clock reads 0.185 to 0.197 ns earlier than
# this estimate (runs hold-e5 and hold-e6 on the present outline), so the root is padded
# until the estimate stands 0.195 ns above the final target of 2.78 ns. That leaves the tree's
# tail, about 0.15 ns above the port registers, under the 2.95 ns design target. Each
# step tries the cells below and keeps the one that lands nearest, which sets the depth
# to about 0.01 ns.
set port_pins [port_register_pins]
set root_target [expr {2.78 + 0.195}]
set pad_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set clock_net [[lindex [[$block findBTerm clk] getNet] 0] getName]

proc insert_pad {cell} {
  global block clock_net
  insert_buffer -buffer_cell $cell -net $clock_net -buffer_name clk_root_pad -net_name clk_root_net
  estimate_parasitics -placement
  # the new pad is the only load of the port's net
  foreach iterm [[$block findNet $clock_net] getITerms] { return [$iterm getInst] }
}

proc remove_pad {pad} {
  global block
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $pad} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

proc root_miss {} {
  global root_target port_pins
  expr {abs($root_target - [mean_arrival clk $port_pins])}
}

# Pads go in one at a time. Each round tries every cell at the port, alone and with each
# cell in front of it, and keeps the first cell of the trial that lands nearest the target,
# until no trial comes nearer. A weak pad adds up to 0.5 ns on the trunk's load, so judged
# alone it can overshoot where two strong ones land within 0.01 ns. A strong pad can
# shorten the tree too, because it drives the trunk better than the port's own driver does.
set pads {}
while {[llength $pads] < 8} {
  set miss [root_miss]
  set best ""
  foreach cell $pad_cells {
    set pad [insert_pad $cell]
    set trial [root_miss]
    foreach next $pad_cells {
      set front [insert_pad $next]
      set trial [expr {min($trial, [root_miss])}]
      remove_pad $front
    }
    remove_pad $pad
    if {$trial < $miss - 0.002} {
      set best $cell
      set miss $trial
    }
  }
  if {$best eq ""} break
  lappend pads [insert_pad $best]
}

# trim: every pad, and the tree's first buffer below them, at each size
set trimmed [lmap pad $pads {$pad getName}]
set below [expr {[llength $pads] ? [[[lindex $pads 0] findITerm X] getNet] : [[$block findBTerm clk] getNet]}]
foreach iterm [$below getITerms] {
  if {[$iterm isInputSignal]} { lappend trimmed [[$iterm getInst] getName] }
}
set miss [root_miss]
foreach name $trimmed {
  set kept [get_property [get_cells $name] ref_name]
  foreach cell $pad_cells {
    replace_cell $name $cell
    estimate_parasitics -placement
    set trial [root_miss]
    if {$trial < $miss - 0.001} {
      set kept $cell
      set miss $trial
    }
  }
  replace_cell $name $kept
  estimate_parasitics -placement
}
puts [format "clock root: %s, port-register estimate %.3f ns for a target of %.3f" \
  [join [lmap name $trimmed {get_property [get_cells $name] ref_name}] " "] [mean_arrival clk $port_pins] $root_target]
report_clock_latency -clock clk

# repair
# Hold waits for the global routes, because the branches are balanced again there and
# hold cells placed for this tree would pad paths whose skew then changes.
repair_design
repair_timing -setup -repair_tns 100

# ring and test clocks to the core clock's depth
# In shift mode the tester drives the three clocks as one, and the paths of the crossings
# are timed between them. With the ring's and the test register's shallow trees the core
# registers that take their register sets were clocked 0.84 ns later at the fast corner,
# and each needed about 1 ns of delay cells (release run r06: 445 cells). Their roots are
# padded until their registers' mean arrival matches the core registers'. Each step
# keeps the slowest cell that does not pass that mean. This comes after the setup repair,
# whose own hold pass would otherwise pad every register behind the ring and test
# inputs, which the deeper trees make late against their inputs; hold repair on the
# global routes puts that delay at the inputs instead.
set core_mean [clock_mean clk]
set ring_pads {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_1}
foreach clock {ring_clk tap_tck} {
  set pins [all_registers -clock $clock -clock_pins]
  set count 0
  set fits 1
  while {$fits && $core_mean - [mean_arrival $clock $pins] > 0.03} {
    set fits 0
    foreach cell $ring_pads {
      set net [[[$block findBTerm $clock] getNet] getName]
      insert_buffer -buffer_cell $cell -net $net -buffer_name ${clock}_root_pad -net_name ${clock}_root_net
      estimate_parasitics -placement
      if {[mean_arrival $clock $pins] <= $core_mean + 0.01} {
        set fits 1
        incr count
        break
      }
      foreach iterm [[$block findNet $net] getITerms] { set pad [$iterm getInst] }
      remove_pad $pad
    }
  }
  puts [format "clock root: %s padded by %d cells, register mean %.3f ns against %.3f" \
    $clock $count [mean_arrival $clock $pins] $core_mean]
}
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_latency -clock clk
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(OUT)/cts.odb
