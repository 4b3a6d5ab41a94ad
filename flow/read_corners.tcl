# technology, cells and macros with the slow and fast corners, for the stages after placement
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set std $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }

# the SRAM views are characterized at -55 C for the fast corner, the cells at -40 C
define_corners slow fast
read_liberty -corner slow $std/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $std/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
