# clock tree, then setup and hold repair against the propagated clocks
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/place.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count 8
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_decap_* sg13g2_fill_*}

# tree
# Clusters of 8 keep every clock driver within the Liberty fanout limit. The root and
# local gates stay single so that the gating matches the netlist. A skew bound of 0.2 ns
# gives a shallower tree than 0.15 ns (3.0 ns deep at the estimate), and the root cells
# below then set its depth.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.2 -no_gate_clones
report_cts

# clock arrival at the slow corner, midway between early and late
proc pin_arrival {clock pin} {
  set pattern [format {\(%s \^\) r ([0-9.]+):([0-9.]+)} $clock]
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp $pattern $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [pin_arrival $clock $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# macros one level early
# A leaf buffer that drives only macro clock pins is taken out and its pins move to the net
# above, so the macros are clocked about 0.2 ns before the registers around them. That time
# goes to the read paths (6.5 ns clock to output) and to hold into the macro inputs, and
# keeps the skew within its limit. A move that would pass the fanout limit, or bring a macro
# more than 0.25 ns ahead of the registers' mean, is left out.
estimate_parasitics -placement
set register_mean [clock_mean clk]
set block [ord::get_db_block]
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
# The port registers must see 2.7 to 3.0 ns after extraction, which comes out about
# 0.13 ns below this estimate, so buffers go in at the root until the estimate reaches 2.85 ns.
set root_net [get_full_name [get_nets -of_objects [get_ports clk]]]
for {set step 0} {[clock_mean clk] < 2.85 && $step < 6} {incr step} {
  insert_buffer -buffer_cell sg13g2_buf_16 -net $root_net -buffer_name clk_root_delay -net_name clk_root_net
}
puts [format "clock root: %d buffers, mean %.3f ns" $step [clock_mean clk]]
report_clock_latency -clock clk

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
