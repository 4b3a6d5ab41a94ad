# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: Metal1 rails, Metal4 and TopMetal1 straps north to south, Metal5 straps
# east to west; TopMetal2 is left to the taps
define_pdn_grid -name core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -pitch 65.0 -offset 12.0 -spacing 30.5
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 68.04 -offset 25.46 -spacing 32.02
# a sixteenth of the 1063.68 um between the TopMetal2 taps, so that a pair of straps lies
# under every tap
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 66.48 -offset 40.15 -spacing 28.5
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -halo 1.0 -grid_over_boundary
# Metal5 is the only signal layer over a macro column, so the straps take a tenth of it
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 40.0 -offset 6.0 -spacing 18.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
source flow/taps.tcl
