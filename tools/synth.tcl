# synthesis of xse_top at the slow corner
# argv: output folder, file list (one source a line, package first)
lassign $argv out file_list

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set std $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram

read_liberty $std/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $std/lef/sg13g2_tech.lef
read_lef -library $std/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# cells kept out of synthesis
# dfrbp_2 and the plain gate have no scan or test-enable twin that the scan step swaps in
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdf* sg13g2_dlygate*}
set_thread_count 8

# registers pair by name with the RTL, never by complement, so the equivalence and rtl checks follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# local clock gates with a test enable, tied to scan_en by the scan step
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

set sources [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top xse_top -include rtl {*}$sources

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -effort medium -stages $out/stages
report_results
report_cell_usage
write_netlist $out/xse_top.v
write_hints $out/hints
