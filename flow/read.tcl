set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set std $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram

# the flow platform's technology and cell views, which sign-off reads too (their via
# rules carry other names than the kit's)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

read_liberty $std/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
