# insertion delay and skew of clk at every register and macro clock pin, and the mean
# arrival at the registers on port paths, at the slow and fast corners
# env: OUT, STAGE; SPEF_DIR (optional, extracted parasitics per corner)
source flow/read_corners.tcl
read_db $::env(OUT)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

if {[info exists ::env(SPEF_DIR)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_DIR)/xse_top_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# limits at the slow corner, in ns, and the tree's design targets 0.05 ns inside them
set insertion_limit 3.0
set skew_limit 0.6
set port_mean_low 2.7
set port_mean_high 3.0
set guard 0.05

# early and late arrival of the rising clock edge at a pin
# Insertion, skew and means take the midpoint of the two, so that the 5% derates, which
# only widen the window for analysis, do not count as tree delay.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} { return {} }
  list $early $late
}

# sinks: register clock pins and every macro clock pin of clk
set block [ord::get_db_block]
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# registers on port paths of the core clock's interfaces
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
set port_pins {}
foreach pin $register_pins {
  if {[get_full_name [get_cells -of_objects $pin]] in $port_cells} { lappend port_pins $pin }
}

set report [open $::env(OUT)/clock_report_$::env(STAGE).txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s %6s" \
  corner latest earliest skew late_max macro_lo macro_hi port_mean reg_mean ports]

set failures {}
foreach corner {slow fast} {
  set middles {}
  set latest_late 0.0
  set register_middles {}
  foreach pin [concat $register_pins $macro_pins] {
    set times [clock_arrival $pin $corner]
    if {$times eq ""} continue
    lassign $times early late
    set middle [expr {($early + $late) / 2.0}]
    lappend middles $middle
    if {$late > $latest_late} { set latest_late $late }
    if {$pin in $macro_pins} {
      lappend macro_middles($corner) $middle
    } else {
      lappend register_middles $middle
    }
  }
  set port_middles {}
  foreach pin $port_pins {
    set times [clock_arrival $pin $corner]
    if {$times ne ""} { lappend port_middles [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}] }
  }
  if {![llength $middles] || ![llength $port_middles]} {
    say "$corner: clk reaches no sink"
    lappend failures "$corner: no propagated clock"
    continue
  }

  set earliest [tcl::mathfunc::min {*}$middles]
  set latest [tcl::mathfunc::max {*}$middles]
  set skew [expr {$latest - $earliest}]
  set port_mean [expr {[tcl::mathop::+ {*}$port_middles] / [llength $port_middles]}]
  set register_mean [expr {[tcl::mathop::+ {*}$register_middles] / [llength $register_middles]}]
  set macro_low [tcl::mathfunc::min {*}$macro_middles($corner)]
  set macro_high [tcl::mathfunc::max {*}$macro_middles($corner)]
  say [format "%-6s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %6d" $corner $latest $earliest $skew \
    $latest_late $macro_low $macro_high $port_mean $register_mean [llength $port_middles]]

  if {$corner eq "slow"} {
    set margins [list \
      insertion [expr {$insertion_limit - $latest}] \
      skew [expr {$skew_limit - $skew}] \
      "port mean above $port_mean_low" [expr {$port_mean - $port_mean_low}] \
      "port mean below $port_mean_high" [expr {$port_mean_high - $port_mean}]]
    foreach {name margin} $margins {
      if {$margin < 0} {
        set verdict "FAIL limit"
      } elseif {$margin < $guard} {
        set verdict "FAIL target"
      } else {
        set verdict "pass"
      }
      say [format "margin %-22s %7.3f ns  %s" $name $margin $verdict]
      if {$verdict ne "pass"} { lappend failures [format "%s margin %.3f ns, %s" $name $margin [lindex $verdict 1]] }
    }
  }
}
say "[llength $register_pins] register and [llength $macro_pins] macro clock pins, [llength $port_pins] port registers"

# setup slack of each root gate's enable at the slow corner; an enable through logic needs
# 0.8 ns, because the gate is clocked about 1.3 ns before the registers
set enable_limit 0.8
set root_gates {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_slgcp*" u_*_gate.u_icg] { lappend root_gates [get_full_name $cell] }
foreach gate [lsort $root_gates] {
  set path [find_timing_paths -scene slow -to [get_pins $gate/GATE] -path_delay max -group_path_count 1]
  if {![llength $path]} {
    say [format "enable %-22s untimed" $gate]
    lappend failures "$gate enable untimed"
    continue
  }
  set slack [get_property $path slack]
  set verdict [expr {$slack < $enable_limit ? "FAIL" : "pass"}]
  say [format "enable %-22s %7.3f ns  %s" $gate $slack $verdict]
  if {$verdict ne "pass"} { lappend failures [format "%s enable slack %.3f ns" $gate $slack] }
}

if {[llength $failures]} {
  foreach failure $failures { say "FAIL $failure" }
  close $report
  error "clock report: [llength $failures] limits or targets missed"
}
say "PASS"
close $report
