# clock tree, then setup and hold repair against the propagated clocks
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/place.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count 8
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_decap_* sg13g2_fill_*}

# scan outputs
# The chain's own buffer drives each scan_out port, but the port buffer of the former tie-off
# can still hang on the same net. It is removed to leave one driver.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![string match scan_out_buffer_* [$inst getName]]} {
      puts "removing [$inst getName], a second driver of [$port getName]"
      odb::dbInst_destroy $inst
    }
  }
}

# tree
# Clusters of 8 keep every clock driver within the Liberty fanout limit. The root and
# local gates stay single so that the gating matches the netlist.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.2 -no_gate_clones
report_cts

# macros one level early
# A leaf buffer that drives only macro clock pins is taken out and its pins move to the net
# above, so the macros are clocked about 0.2 ns before the registers around them. That time
# goes to the read paths (6.5 ns clock to output) and to hold into the macro inputs, and
# keeps the skew within its limit. A move that would pass the fanout limit is left out.
set fanout_limit 8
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

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree depth
# Registers of a clock, mean arrival at the slow corner midway between early and late.
proc clock_mean {clock} {
  set sum 0.0
  set count 0
  set pattern [format {\(%s \^\) r ([0-9.]+):([0-9.]+)} $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp $pattern $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Cells go in between a clock port and its tree until the registers reach the target.
proc raise_clock {clock target cell} {
  set net [get_full_name [get_nets -of_objects [get_ports $clock]]]
  set mean [clock_mean $clock]
  for {set step 0} {$mean < $target && $step < 12} {incr step} {
    insert_buffer -buffer_cell $cell -net $net -buffer_name ${clock}_root_delay -net_name ${clock}_root_net
    set mean [clock_mean $clock]
  }
  puts [format "clock root: %s mean %.3f ns after %d cells" $clock $mean $step]
  return $mean
}

# The port registers must see 2.7 to 3.0 ns after extraction, which comes out about
# 0.13 ns below this estimate, so the estimate aims at 2.85 ns.
set clk_mean [raise_clock clk 2.85 sg13g2_buf_16]

# In shift mode every clock runs from the tester at 50 ns, and the ring and TAP registers
# face core registers across the crossings. Their trees are delayed to the core tree's depth,
# which leaves hold in that mode to the skew alone.
raise_clock ring_clk [expr {$clk_mean - 0.2}] sg13g2_dlygate4sd3_1
raise_clock tap_tck [expr {$clk_mean - 0.2}] sg13g2_dlygate4sd3_1
report_clock_latency -clock clk
report_clock_latency -clock clk
report_clock_skew -clock clk

# repair
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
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
