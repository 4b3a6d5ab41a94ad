# macro placement by data flow
# Every macro keeps its Metal4 supply pins upright, so only N (R0) and FS (MX) are used.
# A pair faces its signal pins across a channel: the lower macro FS (pins up), the upper N (pins down).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a macro by its group and index, as lb0 for u_lbuf.g_macro[0]
proc find_macro {label} {
  set owners {lb u_lbuf cb u_cbuf rb u_rbuf hm u_hbuf}
  regexp {^([a-z]+)([0-9])$} $label -> group index
  set prefix "[dict get $owners $group].g_macro\[$index\]."
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # the database escapes the brackets of the flattened names
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macro $label matches [llength $found] instances" }
  return [lindex $found 0]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# stack a column from the core's south edge: groups of one macro or a facing pair, each
# followed by the gap above it
proc place_column {x groups} {
  global core_margin pin_channel back_gap
  set y [expr {$core_margin + $back_gap}]
  foreach {group gap} $groups {
    set lower [find_macro [lindex $group 0]]
    if {[llength $group] == 2} {
      place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX
      set y [expr {$y + [macro_height $lower] + $pin_channel}]
      set upper [find_macro [lindex $group 1]]
      place_macro -macro_name [$upper getName] -location [list $x $y] -orientation R0
      set y [expr {$y + [macro_height $upper] + $gap}]
    } else {
      # a lone macro keeps its own channel below its pins
      set y [expr {$y + $pin_channel}]
      place_macro -macro_name [$lower getName] -location [list $x $y] -orientation R0
      set y [expr {$y + [macro_height $lower] + $gap}]
    }
  }
}

foreach {x groups} $macro_columns {
  place_column $x $groups
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# no rows under or right beside a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20.0
