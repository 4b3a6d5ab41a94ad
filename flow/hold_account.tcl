# hold cells of a finished layout: their chains, clock branches and hold timing per mode
# env: OUT (layout folder), DUMP (folder for the tables)
#      STAGE lists the hold cells of that stage's database and nothing more, OUT/STAGE.odb
#      unless STAGE_DB names another
#      PARASITICS extracted (default: the slow SPEF file in OUT/views, and the fast corner
#      extracted here as sign-off does), placement or global_routing
set layout $::env(OUT)
set dump $::env(DUMP)
file mkdir $dump
set hold_pattern {^hold[0-9]+$}

proc need {file} {
  if {![file exists $file]} { error "hold account: $file is missing" }
}

if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
  set database [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$layout/$stage.odb"}]
  need $database
  read_db $database
  set count 0
  set table [open $dump/stage_$stage.tsv w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      puts $table "[$inst getName]\t[[$inst getMaster] getName]"
      incr count
    }
  }
  close $table
  puts "hold account: $stage holds $count hold cells"
  exit
}

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics ni {extracted placement global_routing}} { error "hold account: PARASITICS $parasitics is unknown" }
need $layout/final.odb
need $layout/views/xse_top_slow.spef
source flow/read_corners.tcl
read_db $layout/final.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# parasitics before the constraints, whose port budgets follow the clock arrival
# A scene made by define_scene gets no wires from read_spef -corner, so the fast file is
# also read under a name that the shift and mbist scenes take. The fast corner is
# extracted as the ECO stage and sign-off extract it, since the ECO stage's margin, which
# the account measures against, holds on that extraction.
if {$parasitics eq "extracted"} {
  source flow/fast_extraction.tcl
  set_cut_resistances $signoff_cuts
  extract_parasitics -allow_connection_faults -ext_model_file $extraction_rules
  write_spef $dump/fast_cuts.spef
  scale_to_fast $dump/fast_cuts.spef $dump/fast_signoff.spef
  file delete $dump/fast_cuts.spef
  read_spef -corner slow $layout/views/xse_top_slow.spef
  read_spef -corner fast $dump/fast_signoff.spef
  read_spef -name fast_extracted $dump/fast_signoff.spef
  set scene_spef {-spef fast_extracted}
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
  set scene_spef {}
} else {
  # the routing stage's wire model: the kit's extraction rules, or the layer RC scaled
  # by hand that release 1.0 used
  if {[info exists ::env(ROUTE_RC)] && $::env(ROUTE_RC) eq "scaled"} {
    source flow/rc_routed.tcl
  } else {
    set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  }
  estimate_parasitics -global_routing
  set scene_spef {}
}

# modes
# func keeps the session's two corners, shift and mbist get a fast scene each
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set fast_libraries [list sg13g2_stdcell_fast_1p32V_m40C]
foreach macro $macros { lappend fast_libraries ${macro}_fast_1p32V_m55C }
foreach mode {shift mbist} {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries {*}$scene_spef
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
}
report_parasitic_annotation
set scenes {func fast func_fast shift shift_fast shift_fast mbist mbist_fast mbist_fast}
if {$parasitics eq "extracted"} { lappend scenes func slow func_slow }

# chains
# A chain starts at the net of a driver that is no hold cell and ends at the first pins
# behind a hold cell that are no hold cells, its endpoints. Loads that the root's own net
# reaches directly are not part of it.
proc is_hold {cell} {
  regexp $::hold_pattern [get_full_name $cell]
}

proc driver_of {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} { set drivers [get_ports -quiet -of_objects $net -filter "direction == input"] }
  if {[llength $drivers] != 1} { error "hold account: net [get_full_name $net] has [llength $drivers] drivers" }
  lindex $drivers 0
}

proc output_of {cell} {
  lindex [get_pins -of_objects $cell -filter "direction == output"] 0
}

set hold_cells [lsort -dictionary [lmap cell [get_cells -quiet hold*] {
  if {![is_hold $cell]} continue
  get_full_name $cell
}]]
if {![llength $hold_cells]} { error "hold account: final.odb holds no hold cell" }

set roots {}
foreach name $hold_cells {
  set cell [get_cells $name]
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set driver [driver_of [get_nets -of_objects $input]]
  if {[get_property $driver is_port] || ![is_hold [get_cells -of_objects $driver]]} {
    dict set roots [get_full_name $driver] $driver
  }
}

# walk each tree from its root, parents before children
# The estimate sessions run beside the extracted one and leave the shared tables to it.
proc shared_table {name} {
  open [expr {$::parasitics eq "extracted" ? "$::dump/$name" : "/dev/null"}] w
}

set endpoints {}
set chain_table [shared_table chains.tsv]
puts $chain_table "cell\tmaster\tarea\troot\tparent\tdepth"
set endpoint_table [shared_table endpoints.tsv]
puts $endpoint_table "endpoint\troot\tlast_cell\tkind\tcell\tmaster"
set walked 0
dict for {root_name root} $roots {
  set queue [list [list $root_name [get_nets -of_objects $root] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item parent net depth
    set beside_root [expr {$depth == 0}]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      if {$beside_root} continue
      set port_name [get_full_name $port]
      puts $endpoint_table "$port_name\t$root_name\t$parent\tport\t-\t-"
      dict set endpoints $port_name [list $port $root_name port]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[is_hold $cell]} {
        puts $chain_table "$cell_name\t[get_property $cell ref_name]\t[get_property $cell area]\t$root_name\t$parent\t[expr {$depth + 1}]"
        incr walked
        lappend queue [list $cell_name [get_nets -of_objects [output_of $cell]] [expr {$depth + 1}]]
        continue
      }
      if {$beside_root} continue
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        set kind macro
      } elseif {[get_property $cell is_sequential]} {
        set kind register
      } else {
        set kind logic
      }
      set pin_name [get_full_name $pin]
      puts $endpoint_table "$pin_name\t$root_name\t$parent\t$kind\t$cell_name\t[get_property $cell ref_name]"
      dict set endpoints $pin_name [list $pin $root_name $kind]
    }
  }
}
close $chain_table
close $endpoint_table
puts "hold account: [llength $hold_cells] hold cells, $walked in [dict size $roots] chains to [dict size $endpoints] endpoints"
if {$walked != [llength $hold_cells]} { error "hold account: the chains hold $walked of [llength $hold_cells] hold cells" }

# clock branches: every gate above each register and macro clock pin, nearest first
if {$parasitics eq "extracted"} {
  proc gates_above {net} {
    global gates_memo
    set net_name [get_full_name $net]
    if {[info exists gates_memo($net_name)]} { return $gates_memo($net_name) }
    set driver [driver_of $net]
    if {[get_property $driver is_port]} {
      set gates [list "port:[get_full_name $driver]"]
    } else {
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[get_property $cell is_clock_gate]} {
        set above [gates_above [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]]
        set gates [concat [list [get_full_name $cell]] $above]
      } elseif {[llength $inputs] == 1} {
        set gates [gates_above [get_nets -of_objects [lindex $inputs 0]]]
      } else {
        set gates [list "cell:[get_full_name $cell]"]
      }
    }
    set gates_memo($net_name) $gates
    return $gates
  }
  set clock_table [open $dump/clock_branches.tsv w]
  puts $clock_table "cell\tclock_pin\tmaster\tgates"
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set net [get_nets -quiet -of_objects $pin]
    set gates [expr {[llength $net] ? [join [gates_above $net] " "] : "unconnected"}]
    puts $clock_table "[get_full_name $cell]\t[get_property $pin name]\t[get_property $cell ref_name]\t$gates"
  }
  close $clock_table
}

# timing of every endpoint in each mode
# The worst early path to the pin gives the slack and the start, and its arrival at the
# chain's root is taken off the arrival at the pin for the delay that the chain adds. An
# endpoint on a logic input is timed through that pin, to whichever check it reaches.
proc clock_arrival {pin clock scene} {
  global arrival_memo
  set key "$scene [get_full_name $pin] $clock"
  if {[info exists arrival_memo($key)]} { return $arrival_memo($key) }
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set time ""
  foreach {all rise fall} [regexp -all -inline "\\($clock \\^\\) r (\[0-9.e+-]+|---):\[^ \]* f (\[0-9.e+-]+|---):" $text] {
    set time [expr {$rise ne "---" ? $rise : $fall}]
  }
  set arrival_memo($key) $time
  return $time
}

proc worst_end {pin kind scene} {
  if {$kind eq "logic"} {
    set ends [find_timing_paths -through $pin -path_delay min -scenes $scene]
  } else {
    set ends [find_timing_paths -to $pin -path_delay min -scenes $scene]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

set unit 1e-9
foreach {mode scene label} $scenes {
  set table [open $dump/timing_${parasitics}_$label.tsv w]
  puts $table "endpoint\tslack\tstartpoint\tcheck_pin\tlaunch_clock\tcapture_clock\troot_arrival\tpin_arrival\tlaunch_clock_arrival\tcapture_clock_arrival\tcrpr"
  set timed 0
  dict for {pin_name entry} $endpoints {
    lassign $entry pin root_name kind
    set end [worst_end $pin $kind $scene]
    if {$end eq ""} {
      puts $table "$pin_name\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-"
      continue
    }
    incr timed
    set startpoint [get_property $end startpoint]
    set root_arrival -
    set pin_arrival -
    foreach point [get_property $end points] {
      set point_name [get_full_name [get_property $point pin]]
      if {$point_name eq $root_name} { set root_arrival [get_property $point arrival] }
      if {$point_name eq $pin_name} { set pin_arrival [get_property $point arrival] }
    }
    set launch_clock [expr {[$end source_clk] eq "NULL" ? "-" : [get_name [$end source_clk]]}]
    set capture_clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]

    # launch clock at the start register's clock pin, the pin after it on the path
    set launch -
    if {![get_property $startpoint is_port] && $launch_clock ne "-"} {
      set path_pins [[$end path] pins]
      set index [lsearch -exact [lmap path_pin $path_pins {get_full_name $path_pin}] [get_full_name $startpoint]]
      if {$index >= 0 && $index + 1 < [llength $path_pins]} {
        set time [clock_arrival [lindex $path_pins [expr {$index + 1}]] $launch_clock $scene]
        if {$time ne ""} { set launch $time }
      }
    }
    set capture [expr {[$end target_clk] eq "NULL" ? "-" : [format %.6f [expr {[$end target_clk_arrival] / $unit}]]}]
    set crpr [format %.6f [expr {[$end check_crpr] / $unit}]]
    puts $table [join [list $pin_name [format %.6f [expr {[$end slack] / $unit}]] [get_full_name $startpoint] \
      [get_full_name [get_property $end endpoint]] $launch_clock $capture_clock $root_arrival $pin_arrival \
      $launch $capture $crpr] "\t"]
  }
  close $table
  puts "hold account: $label, $timed of [dict size $endpoints] endpoints timed"
}
puts "hold account: done"
