# last repairs on the routed database, timed on its extracted wires
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/route.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_thread_count 8
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_decap_* sg13g2_fill_*}
set block [ord::get_db_block]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# both modes before the first extraction, since a scene made later gets no wires from it
source flow/modes.tcl

# the fast corner as sign-off times it for hold
# The slow corner keeps the flow's extraction, which is the clock's measure and the one
# that the branches and the setup margins below are set against; with the cut resistances
# it reads the branches up to 0.11 ns later (run hold-e10).
source flow/fast_extraction.tcl
set flow_cuts [technology_cut_resistances]

proc extract_with {resistances spef} {
  global rules
  set_cut_resistances $resistances
  extract_parasitics -allow_connection_faults -ext_model_file $rules
  write_spef $spef
}

proc extract {} {
  global signoff_cuts flow_cuts
  extract_with $signoff_cuts $::env(OUT)/eco_cuts.spef
  extract_with $flow_cuts $::env(OUT)/eco.spef
  scale_to_fast $::env(OUT)/eco_cuts.spef $::env(OUT)/eco_fast.spef
  foreach {scene spef} {slow eco.spef fast eco_fast.spef shift_slow eco.spef shift_fast eco_fast.spef} {
    read_spef -corner $scene $::env(OUT)/$spef
  }
}
extract

# cells as they stand, and a routing round for what an edit changed
# Every cell that is there stays where it is, so that only new and resized cells move,
# and only their nets and the nets named are routed again.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc eco_route {before extra_nets} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend touched $inst
    }
  }
  puts "eco: [llength $touched] cells new or resized, [llength $extra_nets] nets joined or split"
  if {![llength $touched] && ![llength $extra_nets]} { return }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $touched} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  global_route -start_incremental
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(OUT)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract
}

# registers with a slow clock edge, before the branches are balanced, since a buffer beside
# a register makes it 0.2 ns later; again after the tail is trimmed
source flow/clock_branches.tcl
proc slow_clock_edges {} {
  foreach resize {1 0} {
    set before [snapshot]
    set changed [buffer_slow_registers $resize]
    if {[llength $changed]} { eco_route $before $changed }
  }
}
slow_clock_edges

# gated branches to one depth, again on the extracted wires
set before [snapshot]
set changed [retune_branches]
lappend changed {*}[trim_tail $tail_limit]
if {[llength $changed]} { eco_route $before $changed }

# A leaf moved up loads the net above it, which can make its neighbours late in turn.
for {set round 0} {$round < 2} {incr round} {
  set before [snapshot]
  set changed [trim_tail $tail_limit]
  if {![llength $changed]} break
  eco_route $before $changed
}
slow_clock_edges
report_clock_latency -clock clk

# slew and load, with the scan enables free as at the tree
# Sign-off extracts with its own maximum RC, about 11% above the flow's, so repair keeps
# that much margin.
set before [snapshot]
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design -slew_margin 15 -cap_margin 15

set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max
report_worst_slack -min

# Root gate enables need 0.8 ns of setup slack (the clock report's check). A maximum
# delay of the period less 0.7 ns makes a slack under 0.85 ns show below the repair margin.
set enable_delay [expr {[get_property [get_clocks clk] period] - 0.7}]
set_max_delay $enable_delay -to [get_pins -quiet u_*_gate.u_icg/GATE]

# hold to the 0.03 ns target and 0.01 ns for sign-off's own extraction, then setup with
# a margin for it too; hold buffers must not take a path's setup slack under that margin
repair_timing -hold -hold_margin 0.04 -hold_missed_only -setup_margin 0.15
repair_timing -setup -setup_margin 0.15 -repair_tns 100
eco_route $before {}

# slew and load once more, for the nets that the hold buffers' routes lengthened
set before [snapshot]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en scan_mode}]
eco_route $before {}
check_antennas -report_file $::env(OUT)/eco_antenna.rpt

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(OUT)/eco.odb
