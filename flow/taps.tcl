# The block's only supply pins are three TopMetal2 straps per net, north to south at 1/6,
# 1/2 and 5/6 of the width, under the chip's own straps. The technology runs TopMetal2
# east to west and the grid generator draws only that way, so the straps, their vias to
# the TopMetal1 strap of their net below and their pins are drawn here. Each pair
# straddles its sixth of the width, centred on the TopMetal1 straps of its nets.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top [$tech findLayer TopMetal2]
set tap_width 24.0
set core [$block getCoreArea]
set tap_bottom [$core yMin]
set tap_top [$core yMax]

# the generated via that joins a 4 um TopMetal1 strap to a TopMetal2 strap
set tap_via ""
foreach via [$block getVias] {
  if {[string match via6_7_4000_* [$via getName]]} { set tap_via $via }
}
if {$tap_via eq ""} {
  set tap_via [odb::dbVia_create $block via6_7_tap]
  $tap_via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  set params [$tap_via getViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer $top
  $params setXCutSize 900
  $params setYCutSize 900
  $params setXCutSpacing 1060
  $params setYCutSpacing 1060
  $params setXBottomEnclosure 570
  $params setYBottomEnclosure 500
  $params setXTopEnclosure 500
  $params setYTopEnclosure 770
  $params setNumCutRows 12
  $params setNumCutCols 2
  $tap_via setViaParams $params
}

foreach {net_name first_center} {VSS 515.59 VDD 548.09} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq "" || $bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  for {set tap 0} {$tap < 3} {incr tap} {
    set center [expr {$first_center + $tap * $die_width / 3.0}]
    set left [expr {round(($center - $tap_width / 2.0) * $dbu)}]
    set right [expr {round(($center + $tap_width / 2.0) * $dbu)}]
    odb::dbSBox_create $wire $top $left $tap_bottom $right $tap_top STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top $left $tap_bottom $right $tap_top
    $pin setPlacementStatus FIRM
    # vias only where the TopMetal1 strap below runs, since it stops at the macros
    set x [expr {round($center * $dbu)}]
    set under {}
    foreach net_wire [$net getSWires] {
      foreach box [$net_wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box xMin] < $x && $x < [$box xMax]} { lappend under [list [$box yMin] [$box yMax]] }
      }
    }
    set reach [expr {13 * $dbu}]
    for {set y [expr {$tap_bottom + 15 * $dbu}]} {$y < $tap_top - 15 * $dbu} {incr y [expr {30 * $dbu}]} {
      foreach span $under {
        lassign $span low high
        if {$low <= $y - $reach && $y + $reach <= $high} {
          odb::dbSBox_create $wire $tap_via $x $y STRIPE
          break
        }
      }
    }
  }
}
