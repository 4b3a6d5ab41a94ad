# ECO 2: timing of the edited database before the touched nets are routed again, for the
# check and repair stages
# Every other net keeps its routed wiring, extracted as sign-off extracts it, and only the
# touched nets, which have no wiring yet, are estimated from placement. An estimate of the
# whole block reads setup 0.2 ns and hold 0.1 ns worse than sign-off on the base.
# env: OUT (edit.odb and touched.txt in), THREADS
source flow/fast_extraction.tcl

# cell views as sign-off times them, the flow platform's
# The platform's cell views are an older revision than the kit's, and on the base the
# kit's read hold 0.03 ns worse than sign-off. The SRAM views are the kit's, which equal
# the copies that sign-off reads.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
define_corners slow fast enable
foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib }
}

# root-gate enables on the kit's slow views, as the clock report times them
read_liberty -corner enable $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty -corner enable $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_db $::env(OUT)/edit.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count $::env(THREADS)
set dump $::env(OUT)/check
file mkdir $dump

# wires
# touched nets but tie nets and nets without a load, which get no estimate and are not timed
set block [ord::get_db_block]
set file [open $::env(OUT)/touched.txt]
set touched [split [string trim [read $file]] "\n"]
close $file
set timed {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2 check: the touched net $name is not in the edited database" }
  set tie 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tie 1 }
  }
  if {!$tie && $loads} { lappend timed $name }
}
set file [open $dump/timed.txt w]
puts -nonewline $file [join $timed \n]
close $file

# The enables are extracted with the technology's cut resistances, as for the hand-off
# views that the clock report reads.
estimate_parasitics -placement -spef_file $dump/estimate.spef
foreach {name cuts} [list enable [technology_cut_resistances] nominal $signoff_cuts] {
  set_cut_resistances $cuts
  extract_parasitics -allow_connection_faults -ext_model_file $extraction_rules
  write_spef $dump/extracted.spef
  exec python3 flow/eco2_spef.py $dump/extracted.spef $dump/estimate_slow.spef $dump/timed.txt $dump/$name.spef
}

# sign-off times the slow corner with 1.12 times the capacitance and the fast with 0.88
set file [open $dump/nominal.spef]
set text [read $file]
close $file
foreach {corner unit} [list slow 1.12 fast $fast_capacitance_unit] {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} { error "eco2 check: the extraction has no C_UNIT line" }
  set file [open $dump/$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
unset text scaled
foreach file [glob $dump/estimate_*.spef] { file delete $file }
file delete $dump/extracted.spef $dump/nominal.spef

# modes, each at both corners
read_spef -corner slow $dump/slow.spef
read_spef -corner fast $dump/fast.spef
read_spef -corner enable $dump/enable.spef
read_spef -name slow_wires $dump/slow.spef
read_spef -name fast_wires $dump/fast.spef
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach mode {shift mbist} {
  read_sdc -mode $mode constraints/$mode.sdc
  foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach macro $macros { lappend libraries $kit/sg13g2_sram/lib/${macro}_$srams.lib }
    define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef ${corner}_wires
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
report_parasitic_annotation

# bars of every mode and corner, and of each root gate's enable at the slow corner
set setup_limit 0.10
set hold_limit 0.03
set enable_limit 0.8
set scenes {func slow func fast shift shift_slow shift shift_fast mbist mbist_slow mbist mbist_fast}
set root_gates {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_slgcp*" u_*_gate.u_icg] { lappend root_gates [get_full_name $cell] }
set root_gates [lsort $root_gates]
set timed_nets {}
foreach name $timed { lappend timed_nets [get_nets $name] }

proc worst_path {scene delay args} {
  set path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $path]} { return {} }
  set path [lindex $path 0]
  list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
