# ECO 2: the spliced layout read back, its checks, and the final database, DEF and netlists
# env: OUT
source flow/read_corners.tcl
read_def $::env(OUT)/spliced.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count 8

# checks
set antennas [check_antennas -report_file $::env(OUT)/final_antenna.rpt]
detailed_route -check_only -output_drc $::env(OUT)/final_drc.rpt
report_design_area
puts "eco2 finish: $antennas antenna violations"

# The spliced DEF is the final one: written back from this database, the supply pins would
# come out marked special, which the base's DEF does not have.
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
