# ECO 2: the touched nets' new wiring encoded into the edited base database, its checks,
# and the final database, DEF and netlists
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count $::env(THREADS)

# The base database is kept, rather than one read from the spliced DEF, so that ports,
# supply pins and everything else that the DEF does not order keep release 2.0's order.
set encoder [odb::dbWireEncoder]
set file [open $::env(OUT)/touched_wires.txt]
set open_wire 0
while {[gets $file line] >= 0} {
  set step [lassign $line kind]
  switch $kind {
    net {
      if {$open_wire} { $encoder end }
      set net [$block findNet [lindex $step 0]]
      if {$net eq "NULL"} { error "eco2 finish: no net [lindex $step 0] in the edited database" }
      $encoder begin [odb::dbWire_create $net]
      set open_wire 1
    }
    path { $encoder newPath [$tech findLayer [lindex $step 0]] [lindex $step 1] }
    junction { $encoder newPath [lindex $step 0] [lindex $step 2] }
    short { $encoder newPathShort [lindex $step 0] [$tech findLayer [lindex $step 1]] [lindex $step 2] }
    virtual { $encoder newPathVirtualWire [lindex $step 0] [$tech findLayer [lindex $step 1]] [lindex $step 2] }
    point { $encoder addPoint {*}$step }
    via { $encoder addVia [$block findVia [lindex $step 0]] }
    tech_via { $encoder addTechVia [$tech findVia [lindex $step 0]] }
    rect { $encoder addRect {*}$step }
    iterm { $encoder addITerm [[$block findInst [lindex $step 0]] findITerm [lindex $step 1]] }
    bterm { $encoder addBTerm [$block findBTerm [lindex $step 0]] }
    default { error "eco2 finish: cannot encode '$line'" }
  }
}
if {$open_wire} { $encoder end }
close $file

# the encoded wiring must give the spliced DEF again, line for line
write_def $::env(OUT)/encoded.def
set spliced [open $::env(OUT)/spliced.def]
set encoded [open $::env(OUT)/encoded.def]
set line_number 0
while {[gets $spliced expected] >= 0} {
  if {[string index $expected 0] eq "#"} continue
  incr line_number
  while {[gets $encoded found] >= 0 && [string index $found 0] eq "#"} {}
  if {$found ne $expected} { error "eco2 finish: line $line_number of the encoded DEF differs from the spliced DEF" }
}
if {[gets $encoded found] >= 0} { error "eco2 finish: the encoded DEF is longer than the spliced DEF" }
close $spliced
close $encoded
puts "eco2 finish: the encoded wiring gives the spliced DEF"

# checks
set antennas [check_antennas -report_file $::env(OUT)/final_antenna.rpt]
detailed_route -check_only -output_drc $::env(OUT)/final_drc.rpt
report_design_area
puts "eco2 finish: $antennas antenna violations"

write_db $::env(OUT)/final.odb
file copy -force $::env(OUT)/spliced.def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
write_verilog -include_pwr_gnd $::env(OUT)/final_pg.v

# timing on the extracted wires
extract_parasitics -allow_connection_faults \
  -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(OUT)/final.spef
read_spef $::env(OUT)/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
