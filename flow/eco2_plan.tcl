# Reader of ECO 2's plan (build/eco2/diff/plan.txt), one entry a line:
#
#   register NAME MASTER CLOCK-OF BASE_REGISTER
#     a register that the patch adds, taken by a spare flip-flop whose clock comes from a
#     leaf under the same root gate and local clock gate as BASE_REGISTER ("-" when no base
#     register has that gating, which blocks the ECO)
#   cell NAME MASTER PIN SOURCE ...
#     a spare cell, every pin with its net (the output pin with the net that it drives)
#   connect INST PIN SOURCE
#     a pin of a base cell or of a new register moved to another net
#   port NAME SOURCE
#     an output port driven from another net
#   clock NAME GATE CLOCK-OF BASE_REGISTER
#     a base register whose clock moves below another gate (clock:PORT for the port)
#
# A SOURCE is net:NAME (a net of the ECO, made where it first appears), pin:INST/PIN (the
# base database's net on that pin), port:NAME, or tie:0 and tie:1 (a spare group's tie
# cells). Names are those of the base database. A cell NAME is that of the plan only, as
# the ECO maps each cell onto a spare of its type.

proc read_plan {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set entries {}
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set rest [lassign $words kind]
    set count [llength $rest]
    switch -- $kind {
      register -
      clock { set valid [expr {$count == 4 && [lindex $rest 2] eq "CLOCK-OF"}] }
      cell { set valid [expr {$count >= 4 && $count % 2 == 0}] }
      connect { set valid [expr {$count == 3}] }
      port { set valid [expr {$count == 2}] }
      default { set valid 0 }
    }
    if {!$valid} { error "eco2 plan: line $number of $path is not an entry: $line" }
    lappend entries $words
  }
  return $entries
}

# a source as {net NAME}, {pin INST PIN}, {port NAME} or {tie 0|1}
proc plan_source {source} {
  if {![regexp {^(net|pin|port|tie):(.+)$} $source -> kind name]} {
    error "eco2 plan: $source is not a source"
  }
  if {$kind eq "pin"} {
    set slash [string last / $name]
    return [list pin [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
  }
  if {$kind eq "tie" && $name ni {0 1}} { error "eco2 plan: $source is not a tie" }
  return [list $kind $name]
}
