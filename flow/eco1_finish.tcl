# ECO 1: antennas of the changed nets, fill, final checks, and the final database, DEF and
# netlists
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/repair.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count 6
source flow/eco1_round.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# antennas: diodes on the nets that break the rule, then their placement and routes, until
# the check is clean or three rounds have passed
set record [open $::env(OUT)/eco1_finish.txt w]
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco1 finish: antenna round $round, $violations violations"
  if {!$violations} break
  set before [snapshot]
  repair_antennas sg13g2_antennanp -ratio_margin 30
  eco_round $before $record
}
close $record

# fill
# Plain fill cells only, because the decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# checks
set antennas [check_antennas -report_file $::env(OUT)/final_antenna.rpt]
detailed_route -check_only -output_drc $::env(OUT)/final_drc.rpt
report_design_area
puts "eco1 finish: $antennas antenna violations"

# The DEF is written before any extraction, which would drop the router's patches.
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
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
