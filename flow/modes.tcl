# functional and shift constraints after the tree, each mode at both corners
# Repair sees shift mode too, where the three clocks run from the tester as one
# and the paths across the crossings keep their hold checks.
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

read_sdc -mode shift constraints/shift.sdc
foreach {scene cells srams} {shift_slow slow_1p08V_125C slow_1p08V_125C shift_fast fast_1p32V_m40C fast_1p32V_m55C} {
  set libraries [list sg13g2_stdcell_$cells]
  foreach macro $macros { lappend libraries ${macro}_$srams }
  define_scene $scene -mode shift -liberty $libraries
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
