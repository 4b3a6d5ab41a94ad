# global route, repair on routed wires, antennas and detailed route
# env: OUT
source flow/read_corners.tcl
read_db $::env(OUT)/cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
source flow/modes.tcl
set_thread_count 8
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_decap_* sg13g2_fill_*}

# global route
# Metal2 carries most pin access, so it keeps the most room free for the detailed router.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -guide_file $::env(OUT)/route.guide \
  -congestion_report_file $::env(OUT)/congestion.rpt -allow_congestion -verbose

# repair on global routes, with estimates that foretell the extraction
set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -scene slow -fields {fanout cap slew}
report_clock_latency -clock clk
global_route -start_incremental

# gated branches to one depth, late leaves up a level
source flow/clock_branches.tcl
retune_branches
estimate_parasitics -global_routing
trim_tail 2.86
estimate_parasitics -global_routing
# a margin on load, since extraction after detailed routing reads a little more than the global routes
# The scan enables are freed for this pass, as at the tree, since their case analysis
# hides their slew from repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -cap_margin 10 -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -allow_congestion

# antennas, then hold last so that no later step eats its margin
repair_antennas sg13g2_antennanp -ratio_margin 30
estimate_parasitics -global_routing
global_route -start_incremental
# Only ends that miss hold on these wires are repaired, each to 0.06 ns: the ECO stage's
# 0.04 ns and 0.02 ns more, by which the extraction reads hold under this estimate at one
# endpoint in twenty. An end that meets hold gets nothing, because the ECO stage balances
# the gated branches again on the extracted wires, which moves hold by -0.06 to +0.05 ns,
# and repairs what then misses its margin; padded here to 0.06 ns, 94 of 127 such cells
# were not needed on the final extraction (run hold-h1).
set hold_repair {-hold_margin 0 -hold_beyond 0.06 -hold_missed_only}
# The paths from the input ports are repaired alone first. The ring and test inputs are
# timed at their clock pins, so each of their paths needs about the insertion delay, and
# repaired in one pass with the register paths that delay went in on the port's net and
# again in front of each register behind it (release 1.4: 186 cells on the ring's shift
# and status registers that the final extraction does not need).
foreach mode {func shift} {
  set_mode $mode
  set_false_path -hold -from [all_registers]
}
set_mode func
repair_timing -hold {*}$hold_repair
foreach mode {func shift} {
  set_mode $mode
  unset_path_exceptions -hold -from [all_registers]
}
set_mode func
repair_timing -hold {*}$hold_repair
detailed_placement
check_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUT)/groute.odb

# detailed route
detailed_route -output_drc $::env(OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(OUT)/antenna.rpt
write_db $::env(OUT)/route.odb
