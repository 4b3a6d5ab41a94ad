# placed database against the constraints, placement rules and supply
# env: OUT (folder of place.odb), MODE
source flow/read.tcl
read_db $::env(OUT)/place.odb
set failures {}

# constraints that match nothing
# Each pattern of a query is tried alone, so one dead name in a list of good ones still counts.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {"-quiet" in $args} { return $found }
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    } elseif {[llength $patterns] > 1 && [lsearch -exact $options -of_objects] < 0} {
      foreach pattern $patterns {
        if {[llength [plain_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}

set mode $::env(MODE)
read_sdc constraints/$mode.sdc
foreach item $unmatched {
  lappend failures "$mode: $item matches nothing"
}

# unconstrained endpoints; the graph is built first so that its own warnings stay out of the report
report_tns
set report $::env(OUT)/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  lappend failures "$mode: unconstrained endpoints, see $report"
}

# legal placement
if {[catch {check_placement -verbose -report_file_name $::env(OUT)/check_placement.txt} message]} {
  lappend failures "illegal placement: $message"
}

# supply pins left without a net after the global connection rules
global_connect
set open_supply 0
set example ""
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$example eq ""} { set example "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open_supply > 0} {
  lappend failures "$open_supply supply pins unconnected, such as $example"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(OUT)/power_grid_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "check_flow $mode: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check_flow $mode: PASS"
