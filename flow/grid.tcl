# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: Metal1 rails, TopMetal1 straps, and the three TopMetal2 tap straps per rail
# The TopMetal2 straps stand where the chip's straps cross the block (1/6, 1/2, 5/6 of the width)
# and are the block's only supply pins.
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -spacing 26.0
set tap_width 24.0
set tap_pitch [expr {$die_width / 3.0}]
set tap_offset [expr {$die_width / 6.0 - $core_margin - $tap_width - 2.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tap_width -spacing 6.0 -pitch $tap_pitch \
  -offset $tap_offset -number_of_straps 3 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macros: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -halo 1.0 -grid_over_boundary
# Metal5 is the only signal layer over a macro column, so the straps take a tenth of it
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 40.0 -offset 6.0 -spacing 18.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
