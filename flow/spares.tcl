# spare groups for fixes in metal only, made on the global placement and fixed
# env: OUT (the group list is written there)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group_count 30
set reach [expr {300 * $dbu}]
set bin [expr {20 * $dbu}]

# cells of a group and the tie cell that holds each input
# The resets and the inputs of the NAND, multiplexer, AOI and OAI cells go to the tie-high
# cell and the rest to the tie-low cell, so each tie cell holds about half of the 35 inputs.
set group_cells {
  dff0  {sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B high}}
  dff1  {sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B high}}
  tielo {sg13g2_tielo     {}}
  nand0 {sg13g2_nand2_1   {A high B high}}
  nand1 {sg13g2_nand2_1   {A high B high}}
  nor0  {sg13g2_nor2_1    {A low B low}}
  nor1  {sg13g2_nor2_1    {A low B low}}
  inv0  {sg13g2_inv_1     {A low}}
  inv1  {sg13g2_inv_1     {A low}}
  mux0  {sg13g2_mux2_1    {A0 high A1 high S high}}
  mux1  {sg13g2_mux2_1    {A0 high A1 high S high}}
  xor   {sg13g2_xor2_1    {A low B low}}
  aoi   {sg13g2_a21oi_1   {A1 high A2 high B1 high}}
  oai   {sg13g2_o21ai_1   {A1 high A2 high B1 high}}
  buf   {sg13g2_buf_4     {A low}}
  tiehi {sg13g2_tiehi     {}}
}
# two rows of about 36 um: the flip-flops with the tie-low cell, then the gates
set group_rows {{dff0 dff1 tielo} {nand0 nand1 nor0 nor1 inv0 inv1 mux0 mux1 xor aoi oai buf tiehi}}
set group_width 0
foreach row $group_rows {
  set width 0
  foreach cell $row {
    incr width [[$db findMaster [lindex [dict get $group_cells $cell] 0]] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# macro columns, merged where their macros overlap in x
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {[llength $columns] && $low <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
  } else {
    lappend columns [list $low $high]
  }
}
if {[llength $columns] != 3} { error "spares: [llength $columns] macro columns, three expected" }
lassign $columns west middle east

# regions from west to east; the corridor between the west and middle columns is shared
set core [$block getCoreArea]
set corridor [expr {([lindex $west 1] + [lindex $middle 0]) / 2}]
set regions [list \
  "west band"       [$core xMin] [lindex $west 0] \
  "west column"     [lindex $west 0] $corridor \
  "middle column"   $corridor [lindex $middle 1] \
  "channel"         [lindex $middle 1] [lindex $east 0] \
  "east column"     [lindex $east 0] [expr {[$core xMax] + 1}]]

# standard cells of each region, and the 20 um bins that stand for them in the search
set cells {}
set bins [dict create]
set counts [dict create]
foreach {region left right} $regions {
  dict set bins $region {}
  dict set counts $region 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells $x $y
  foreach {region left right} $regions {
    if {$x >= $left && $x < $right} {
      dict incr counts $region
      dict set bins $region "[expr {$x / $bin}],[expr {$y / $bin}]" 1
      break
    }
  }
}
set total [expr {[llength $cells] / 2}]

# the port buffers that come later stand beside their pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} continue
  foreach {region left right} $regions {
    if {$x >= $left && $x < $right} {
      dict set bins $region "[expr {$x / $bin}],[expr {$y / $bin}]" 1
      break
    }
  }
}
set points [dict create]
set all_points {}
foreach {region left right} $regions {
  set list {}
  foreach key [dict keys [dict get $bins $region]] {
    lassign [split $key ,] bx by
    lappend list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]
  }
  dict set points $region $list
  lappend all_points {*}$list
}

# the share of 30 groups that each region would get in proportion to its cells, one at
# least and the rest by the largest remainders; reach then sets the number placed
set shares {}
set given 0
foreach {region left right} $regions {
  set quota [expr {double([dict get $counts $region]) * $group_count / $total}]
  set whole [expr {max(1, int($quota))}]
  dict set shares $region $whole
  lappend remainders [list $region [expr {$quota - $whole}]]
  incr given $whole
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $group_count} break
  dict incr shares [lindex $item 0]
  incr given
}

proc distance {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# index of the centre nearest a point, and its distance
proc nearest_centre {x y centres} {
  set best 0
  set least Inf
  set index 0
  foreach {cx cy} $centres {
    set gap [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$gap < $least} {
      set least $gap
      set best $index
    }
    incr index
  }
  list $best $least
}

# the point whose largest Manhattan distance to a set of points is least: the middle of
# their bounding box in the coordinates x + y and x - y
proc middle {points} {
  set ulow Inf
  set uhigh -Inf
  set vlow Inf
  set vhigh -Inf
  foreach {x y} $points {
    set ulow [expr {min($ulow, $x + $y)}]
    set uhigh [expr {max($uhigh, $x + $y)}]
    set vlow [expr {min($vlow, $x - $y)}]
    set vhigh [expr {max($vhigh, $x - $y)}]
  }
  set u [expr {($ulow + $uhigh) / 2.0}]
  set v [expr {($vlow + $vhigh) / 2.0}]
  list [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}]
}

# rows by height, with their spans and orientation
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict lappend row_spans $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}]]
  dict set row_orient $y [$row getOrient]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
}
set taken {}

# the free place for a group nearest a centre, on two rows that both hold its width
proc group_site {cx cy} {
  global row_spans row_height site_width group_width taken
  set best ""
  set least Inf
  foreach y [dict keys $row_spans] {
    set upper [expr {$y + $row_height}]
    if {![dict exists $row_spans $upper]} continue
    if {abs($y + $row_height - $cy) >= $least} continue
    foreach lower_span [dict get $row_spans $y] {
      foreach upper_span [dict get $row_spans $upper] {
        set left [expr {max([lindex $lower_span 0], [lindex $upper_span 0])}]
        set right [expr {min([lindex $lower_span 1], [lindex $upper_span 1]) - $group_width}]
        if {$right < $left} continue
        set x [expr {min(max($cx - $group_width / 2, $left), $right)}]
        set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
        set clash 0
        foreach box $taken {
          lassign $box bx0 by0 bx1 by1
          if {$x < $bx1 && $x + $group_width > $bx0 && $y < $by1 && $y + 2 * $row_height > $by0} { set clash 1 }
        }
        if {$clash} continue
        set gap [distance [expr {$x + $group_width / 2}] [expr {$y + $row_height}] $cx $cy]
        if {$gap < $least} {
          set least $gap
          set best [list $x $y]
        }
      }
    }
  }
  if {$best eq ""} { error "spares: no free place near [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] um" }
  lassign $best x y
  lappend taken [list [expr {$x - 10 * $site_width}] [expr {$y - $row_height}] \
    [expr {$x + $group_width + 10 * $site_width}] [expr {$y + 3 * $row_height}]]
  return $best
}

# Manhattan circles tile the plane as squares in the coordinates x + y and x - y, so the
# squares that hold cells give a first set of centres. The grid's offset is chosen for
# the fewest squares, and each centre then moves to the middle of its own cells.
set limit [expr {$reach - $bin}]
set side [expr {2 * $limit}]
set fewest Inf
for {set offset_u 0} {$offset_u < $side} {incr offset_u [expr {2 * $bin}]} {
  for {set offset_v 0} {$offset_v < $side} {incr offset_v [expr {2 * $bin}]} {
    set squares [dict create]
    foreach {x y} $all_points {
      dict lappend squares "[expr {($x + $y + $offset_u) / $side}],[expr {($x - $y + $offset_v + 10 * $side) / $side}]" $x $y
    }
    if {[dict size $squares] < $fewest} {
      set fewest [dict size $squares]
      set tiling $squares
    }
  }
}
set centres {}
dict for {key list} $tiling {
  lappend centres {*}[middle $list]
}

# groups on the free places nearest the centres, which then move to the groups
proc group_centre {site} {
  global group_width row_height
  lassign $site x y
  list [expr {$x + $group_width / 2}] [expr {$y + $row_height}]
}
set sites {}
foreach {cx cy} $centres { lappend sites [group_site $cx $cy] }
set centres [concat {*}[lmap site $sites {group_centre $site}]]

# a cell still out of reach gets a centre that also takes in as many others as it can
while {1} {
  set uncovered {}
  set farthest -1
  foreach {x y} $all_points {
    set gap [lindex [nearest_centre $x $y $centres] 1]
    if {$gap > $limit} { lappend uncovered $x $y }
    if {$gap > $farthest} {
      set farthest $gap
      set worst [list $x $y]
    }
  }
  if {![llength $uncovered]} break
  if {[llength $centres] >= 6 * $group_count} { error "spares: [expr {[llength $centres] / 2}] groups leave cells out of reach" }
  lassign $worst wx wy
  set best_count -1
  foreach {x y} $all_points {
    if {[distance $x $y $wx $wy] > $limit} continue
    set covered 0
    foreach {ux uy} $uncovered {
      if {[distance $x $y $ux $uy] <= $limit} { incr covered }
    }
    if {$covered > $best_count} {
      set best_count $covered
      set pick [list $x $y]
    }
  }
  set site [group_site {*}$pick]
  if {[distance {*}[group_centre $site] $wx $wy] > $limit} { set site [group_site $wx $wy] }
  lappend sites $site
  lappend centres {*}[group_centre $site]
}

# the additions leave some centres whose points all lie within reach of others
set cover [lrepeat [expr {[llength $centres] / 2}] {}]
set reached {}
foreach {x y} $all_points {
  set count 0
  set index 0
  foreach {cx cy} $centres {
    if {abs($x - $cx) + abs($y - $cy) <= $limit} {
      lset cover $index [concat [lindex $cover $index] [llength $reached]]
      incr count
    }
    incr index
  }
  lappend reached $count
}
set order {}
set index 0
foreach list $cover {
  lappend order [list $index [llength $list]]
  incr index
}
set kept {}
foreach item [lsort -integer -index 1 $order] {
  set index [lindex $item 0]
  set needed 0
  foreach point [lindex $cover $index] {
    if {[lindex $reached $point] < 2} { set needed 1 }
  }
  if {$needed} {
    lappend kept $index
  } else {
    foreach point [lindex $cover $index] { lset reached $point [expr {[lindex $reached $point] - 1}] }
  }
}
set sites [lmap index [lsort -integer $kept] {lindex $sites $index}]

# groups from west to east
set group 0
set groups {}
foreach site [lsort -integer -index 0 $sites] {
  lassign $site x0 y0
  set label [format %02d $group]
  set low [odb::dbNet_create $block spare_${label}_low]
  set high [odb::dbNet_create $block spare_${label}_high]
  set ties [dict create low $low high $high]
  set y $y0
  foreach row $group_rows {
    set x $x0
    foreach cell $row {
      lassign [dict get $group_cells $cell] master_name inputs
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${label}_$cell]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach {pin tie} $inputs { [$inst findITerm $pin] connect [dict get $ties $tie] }
      incr x [$master getWidth]
    }
    incr y $row_height
  }
  [[$block findInst spare_${label}_tielo] findITerm L_LO] connect $low
  [[$block findInst spare_${label}_tiehi] findITerm L_HI] connect $high

  # repair and the sweeps must leave the group as it is
  foreach cell [dict keys $group_cells] { [$block findInst spare_${label}_$cell] setDoNotTouch 1 }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  set cx [expr {$x0 + $group_width / 2}]
  set cy [expr {$y0 + $row_height}]
  foreach {region left right} $regions {
    if {$cx >= $left && $cx < $right} break
  }
  lappend groups [list $label $region $cx $cy]
  incr group
}
global_connect

# farthest standard cell from its nearest group, by region
set farthest [dict create]
foreach {region left right} $regions { dict set farthest $region 0 }
foreach {x y} $cells {
  set nearest Inf
  foreach entry $groups {
    set nearest [expr {min($nearest, [distance $x $y [lindex $entry 2] [lindex $entry 3]])}]
  }
  foreach {region left right} $regions {
    if {$x >= $left && $x < $right} {
      if {$nearest > [dict get $farthest $region]} { dict set farthest $region $nearest }
      break
    }
  }
}

set file [open $::env(OUT)/spare_groups.txt w]
foreach entry $groups {
  lassign $entry label region x y
  puts $file [format "%s %.2f %.2f %s" $label [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region]
}
close $file
set worst 0
foreach {region left right} $regions {
  set far [dict get $farthest $region]
  set worst [expr {max($worst, $far)}]
  set placed [llength [lsearch -all -exact -index 1 $groups $region]]
  puts [format "spares: %-13s %6d cells, %2d groups (%2d by share), farthest cell %5.1f um" $region \
    [dict get $counts $region] $placed [dict get $shares $region] [expr {double($far) / $dbu}]]
}
puts [format "spares: %d groups of %d cells for %d standard cells, farthest %.1f um" \
  [llength $groups] [dict size $group_cells] $total [expr {double($worst) / $dbu}]]
if {$worst > $reach} { error "spares: a standard cell lies more than 300 um from every group" }
