# hand-off views of the final layout, one corner per session
# env: OUT, CORNER (slow, typ or fast); MODE to write that mode's constraints instead
# With several corners loaded, a timing model takes the slow clock-to-output at every corner,
# so each corner gets a session of its own.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(OUT)/final.odb
set views $::env(OUT)/views
file mkdir $views
set ::clock_tree_built 1

if {[info exists ::env(MODE)]} {
  # constraints of one mode, with the port budgets taken from this tree
  read_spef $views/xse_top_$corner.spef
  read_sdc constraints/$::env(MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/xse_top_$::env(MODE).sdc
} else {
  # parasitics
  # Router faults are counted in the final stage, so extraction keeps going past them.
  extract_parasitics -allow_connection_faults -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $views/xse_top_$corner.spef
  read_spef $views/xse_top_$corner.spef

  # timing model
  # The driving cell of the constraints is skipped, because the model would count it into
  # every arc and the integrating design brings its own drivers.
  rename set_driving_cell set_driving_cell_unused
  proc set_driving_cell {args} {}
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  write_timing_model -library_name xse_top_$corner $views/xse_top_$corner.lib

  # abstract and netlist
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/xse_top.lef
    write_verilog $views/xse_top.v
  }
}
