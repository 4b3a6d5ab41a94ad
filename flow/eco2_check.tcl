# ECO 2: setup, hold and root-gate enable slack of the edited database against the bars of
# the release, before the touched nets are routed again
# env: OUT (edit.odb and touched.txt in, check.txt out), THREADS
source flow/eco2_timing.tcl

set report [open $::env(OUT)/check.txt w]
proc say {text} {
  puts "eco2 check: $text"
  puts $::report $text
}

# setup and hold of every mode and corner
set failures {}
foreach {mode scene} $scenes {
  set_mode $mode
  foreach {check delay limit} [list setup max $setup_limit hold min $hold_limit] {
    set worst [worst_path $scene $delay]
    if {$worst eq ""} {
      say [format "%-5s %-6s %-5s untimed" $mode [string map {shift_ {} mbist_ {}} $scene] $check]
      lappend failures "$check of $mode at $scene untimed"
      continue
    }
    lassign $worst slack from to
    set verdict [expr {$slack < $limit ? "FAIL" : "pass"}]
    say [format "%-5s %-6s %-5s %7.3f ns  %s  %s to %s" $mode [string map {shift_ {} mbist_ {}} $scene] $check \
      $slack $verdict $from $to]
    if {$verdict ne "pass"} { lappend failures [format "%s %.3f ns in %s at %s (at least %.2f), %s to %s" $check $slack $mode $scene $limit $from $to] }
  }
}
set_mode func

# paths through the touched nets, reported only
if {[llength $timed_nets]} {
  foreach {mode scene} $scenes {
    set_mode $mode
    foreach {check delay} {setup max hold min} {
      set worst [worst_path $scene $delay -through $timed_nets]
      if {$worst eq ""} continue
      lassign $worst slack from to
      say [format "%-5s %-6s %-5s %7.3f ns  touched  %s to %s" $mode [string map {shift_ {} mbist_ {}} $scene] $check $slack $from $to]
    }
  }
  set_mode func
}

# root-gate enables at the slow corner
if {![llength $root_gates]} { lappend failures "no root gate found" }
foreach gate $root_gates {
  set worst [worst_path enable max -to [get_pins $gate/GATE]]
  if {$worst eq ""} {
    say [format "enable %-20s untimed" $gate]
    lappend failures "$gate enable untimed"
    continue
  }
  lassign $worst slack from
  set verdict [expr {$slack < $enable_limit ? "FAIL" : "pass"}]
  say [format "enable %-20s %7.3f ns  %s  from %s" $gate $slack $verdict $from]
  if {$verdict ne "pass"} { lappend failures [format "%s enable %.3f ns (at least %.1f), from %s" $gate $slack $enable_limit $from] }
}

if {[llength $failures]} {
  foreach failure $failures { say "FAIL $failure" }
  close $report
  error "eco2 check: [llength $failures] bars missed"
}
say "PASS"
close $report
