# swap every flip-flop for its scan twin and tie the test enables to scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} continue
  # the twin has more pins, so the register is rebuilt under its own name
  set register [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $register]
  foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# clock gates that synthesis inferred get their test enable from scan_en too
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test [$inst findITerm SCE]
  set net [$test getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
  $test disconnect
  $test connect $scan_enable
  incr gates
}

# the tie cells that held those enables low may now drive nothing
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
  }
}

set leftover [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_df}]]
if {$leftover > 0} { error "scan swap: $leftover flip-flops have no scan twin" }
puts "scan swap: $swapped flip-flops, $gates clock gates joined to scan_en"
