# ECO 1: setup, hold, slew and the root-gate enables repaired where the extracted
# wires ask for it
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/routed.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_extraction_rules_file $rules
set_thread_count 6
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_decap_* sg13g2_fill_*}
set block [ord::get_db_block]
source flow/modes.tcl
source flow/eco1_round.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# extraction as the frozen flow's last repairs make it: the slow corner on the flow's own
# values, the fast corner with the technology's cut resistances and 0.88 times the
# capacitance, as sign-off times hold
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set flow_cuts {}
foreach {layer ohms} $cuts {
  lappend flow_cuts $layer [[[ord::get_db_tech] findLayer $layer] getResistance]
}

proc extract_with {resistances spef} {
  global rules
  foreach {layer ohms} $resistances { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  extract_parasitics -allow_connection_faults -ext_model_file $rules
  write_spef $spef
}

proc extract {} {
  global cuts flow_cuts
  extract_with $cuts $::env(OUT)/repair_cuts.spef
  extract_with $flow_cuts $::env(OUT)/repair.spef
  set file [open $::env(OUT)/repair_cuts.spef]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 0.88 PF" scaled]} { error "eco1 repair: repair_cuts.spef has no C_UNIT line" }
  set file [open $::env(OUT)/repair_fast.spef w]
  puts -nonewline $file $scaled
  close $file
  foreach {scene spef} {slow repair.spef fast repair_fast.spef shift_slow repair.spef shift_fast repair_fast.spef} {
    read_spef -corner $scene $::env(OUT)/$spef
  }
}

proc worst {scene delay} {
  set slacks [lmap path [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} { return "none" }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

proc report_slacks {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    puts [format "eco1 repair: %-6s %-10s setup %7s  hold %7s" $label $scene [worst $scene max] [worst $scene min]]
  }
}

extract
report_slacks before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set record [open $::env(OUT)/eco1_repair.txt w]

# Root-gate enables to 0.8 ns of setup slack, the clock report's check: a maximum delay of
# the period less 0.65 ns makes a slack under 0.8 ns show below the 0.15 ns repair margin.
# Every root gate is held so, since new loads on frozen nets can slow an enable that the
# patches leave as it was.
set period [get_property [get_clocks clk] period]
set enables [get_pins -quiet u_*_gate.u_icg/GATE]
set_max_delay [expr {$period - 0.65}] -to $enables
set added {}
set file [open $::env(OUT)/eco1_cells.txt]
foreach line [split [read $file] "\n"] {
  lassign [regexp -all -inline {\S+} $line] kind name
  if {$kind eq "added"} { dict set added $name 1 }
}
close $file

# Ends behind the ECO's own cells keep 0.1 ns more, because sign-off read such a path from
# an input port 0.12 ns below this extraction (the coder's state from bs_tready).
set outputs [get_pins -quiet -of_objects [get_cells [dict keys $added]] -filter "direction == output"]
set ends {}
foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {![string match u_*_gate.u_icg/* $name]} { lappend ends $pin }
}
set_max_delay [expr {$period - 0.1}] -to $ends
puts "eco1 repair: [llength $ends] ends behind the new cells held to [expr {$period - 0.1}] ns"

# The repairs work on the ECO's own cells first: every start cell is held in place and kept
# as it is, so that only the new logic is sized, buffered and rebuilt. A path that the new
# cells alone cannot bring to its slack, such as a changed root-gate enable behind a frozen
# path, may then size start cells, though move none; a locked cell would not be sized.
# Each round is placed, routed and extracted before the next.
set start {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} { lappend start [$inst getName] }
}
for {set round 1} {$round <= 3} {incr round} {
  set before [snapshot]
  set start_cells {}
  foreach name $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lappend start_cells $inst
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set start_names [lmap inst $start_cells { get_cells [$inst getName] }]
  set_dont_touch $start_names

  # slew and load with the scan enables free, as the frozen flow repairs them
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  # hold to 0.03 ns and 0.01 ns for sign-off's own extraction, setup to the frozen
  # flow's margin
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin 0.04 -hold_missed_only -setup_margin 0.15 -skip_last_gasp
  unset_dont_touch $start_names
  foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
    -skip_cell_moves
  if {![eco_round $before $record]} break
  extract
  report_slacks "round $round"
}

report_slacks after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -to $enables -group_path_count 20 -format end
close $record
write_db $::env(OUT)/repair.odb
