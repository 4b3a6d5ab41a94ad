# power of one load at the typical corner from the activity of its window
# env: NETLIST, DEF (placement, optional), SPEF (optional), VCD, SCOPE, REPORT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set std $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# the flow platform's views, which the layout was built with
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }

read_liberty $std/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib }

# the placed design carries the netlist; without it, wires are left out
set placed [expr {[info exists ::env(DEF)] && [file exists $::env(DEF)]}]
if {$placed} {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design xse_top
}
read_sdc constraints/func.sdc

if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "power parasitics: extracted"
} elseif {$placed} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "power parasitics: placement estimate"
} else {
  puts "power parasitics: none"
}

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_power -digits 5
report_power -format json -digits 5 > $::env(REPORT)

# the hold cells by themselves, for the account of what their removal saves
set hold [get_cells -quiet hold*]
puts "hold cells: [llength $hold]"
if {[llength $hold]} {
  report_power -instances $hold -format json -digits 6 > $::env(HOLD_REPORT)
}

# every instance, for the power account
if {[info exists ::env(INSTANCE_REPORT)] && $::env(INSTANCE_REPORT) ne ""} {
  set cells [get_cells -filter "ref_name !~ sg13g2_fill*"]
  puts "instances reported: [llength $cells]"
  report_power -instances $cells -format json -digits 6 > $::env(INSTANCE_REPORT)
}
