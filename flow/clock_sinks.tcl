# clock sinks and their arrivals at the slow corner

# early and late arrival of the rising edge of a clock at a pin
proc clock_arrival {clock pin {scene slow}} {
  set pattern [format {\(%s \^\) r ([0-9.-]+):([0-9.-]+)} $clock]
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp $pattern $text -> early late]} { return {} }
  list $early $late
}

# midway between early and late, so that the derates, which only widen the window for
# analysis, do not count as tree delay
proc pin_arrival {clock pin {scene slow}} {
  set times [clock_arrival $clock $pin $scene]
  if {$times eq ""} { return "" }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc mean_arrival {clock pins {scene slow}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $clock $pin $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# clock pins of the registers on port paths of the core clock's interfaces
proc port_register_pins {} {
  set interface_ports {vid_* rin_* rout_* bs_*}
  set port_cells {}
  foreach pin [get_fanout -from [get_ports $interface_ports -filter "direction == input"] -endpoints_only -flat] {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [get_ports $interface_ports -filter "direction == output"] -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input" && [llength [get_cells -quiet -of_objects $pin]]} {
      lappend port_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set port_cells [lsort -unique $port_cells]
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $port_cells} { lappend pins $pin }
  }
  return $pins
}
