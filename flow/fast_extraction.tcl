# the fast corner as sign-off extracts it for hold
# Sign-off sets the technology LEF's cut resistances on the layers before it extracts, and
# times the fast corner with 0.88 times the capacitance. On the flow's own extraction the
# macro inputs read hold up to 0.15 ns better (runs hold-e8 and hold-e11).
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set signoff_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set fast_capacitance_unit 0.88

proc set_cut_resistances {resistances} {
  foreach {layer ohms} $resistances { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}

proc technology_cut_resistances {} {
  global signoff_cuts
  set resistances {}
  foreach {layer ohms} $signoff_cuts {
    lappend resistances $layer [[[ord::get_db_tech] findLayer $layer] getResistance]
  }
  return $resistances
}

# a copy of a SPEF file with the fast corner's capacitance unit
proc scale_to_fast {from to} {
  global fast_capacitance_unit
  set file [open $from]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $fast_capacitance_unit PF" scaled]} { error "$from has no C_UNIT line" }
  set file [open $to w]
  puts -nonewline $file $scaled
  close $file
}
