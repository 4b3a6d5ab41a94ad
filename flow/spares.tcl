# spare groups for fixes in metal only, made on the repaired global placement and fixed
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

# region of a point, by its x
proc region_of {x} {
  global regions
  foreach {region left right} $regions {
    if {$x >= $left && $x < $right} { return $region }
  }
  return ""
}

# standard cells of each region, and the bounding box of the cells in each 20 um bin
set cells {}
set counts [dict create]
foreach {region left right} $regions { dict set counts $region 0 }
proc add_point {x y} {
  global bin bin_box
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  if {[info exists bin_box($key)]} {
    lassign $bin_box($key) x0 y0 x1 y1
    set bin_box($key) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } else {
    set bin_box($key) [list $x $y $x $y]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells $x $y
  dict incr counts [region_of $x]
  add_point $x $y
}
set total [expr {[llength $cells] / 2}]

# Repair puts buffers along the core's edges where no cell stood at placement (one stood
# 333 um from every group), so the rows within 60 um of the core's edges count as cells.
set strip [expr {60 * $dbu}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y
  set site [$row getSite]
  set x1 [expr {$x0 + [$row getSiteCount] * [$site getWidth]}]
  set y [expr {$y + [$site getHeight] / 2}]
  if {$y - [$core yMin] < $strip || [$core yMax] - $y < $strip} {
    for {set x $x0} {$x < $x1} {incr x $bin} { add_point $x $y }
    continue
  }
  if {$x0 - [$core xMin] < $bin} {
    for {set x $x0} {$x < min($x1, $x0 + $strip)} {incr x $bin} { add_point $x $y }
  }
  if {[$core xMax] - $x1 < $bin} {
    for {set x [expr {max($x0, $x1 - $strip)}]} {$x < $x1} {incr x $bin} { add_point $x $y }
  }
}

# the share of 30 groups that each region would get in proportion to its cells, one at
# least and the rest by the largest remainders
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

# candidate places: a group on two rows that both hold its width, every 20 um along the
# rows and every fifth row
# Cells still move after the groups are fixed (legalization, repair, the clock tree and
# hold cells), by up to 9 um at the end of the flow, so a place covers a bin only when
# every cell in it lies within the reach less 15 um.
set limit [expr {$reach - 15 * $dbu}]
set step [expr {(20 * $dbu / $site_width) * $site_width}]
set row_step [expr {5 * $row_height}]
set first_row [lindex [lsort -integer [dict keys $row_spans]] 0]
set sites {}
foreach y [lsort -integer [dict keys $row_spans]] {
  if {($y - $first_row) % $row_step != 0} continue
  set upper [expr {$y + $row_height}]
  if {![dict exists $row_spans $upper]} continue
  foreach lower_span [dict get $row_spans $y] {
    foreach upper_span [dict get $row_spans $upper] {
      set left [expr {max([lindex $lower_span 0], [lindex $upper_span 0])}]
      set right [expr {min([lindex $lower_span 1], [lindex $upper_span 1]) - $group_width}]
      for {set x $left} {$x <= $right} {incr x $step} { lappend sites [list $x $y] }
    }
  }
}

proc group_centre {site} {
  global group_width row_height
  lassign $site x y
  list [expr {$x + $group_width / 2}] [expr {$y + $row_height}]
}

# bins that each place covers, and the places that cover each bin
set span [expr {$limit / $bin + 1}]
set cover {}
set index 0
foreach site $sites {
  lassign [group_centre $site] cx cy
  set bx [expr {$cx / $bin}]
  set by [expr {$cy / $bin}]
  set list {}
  for {set dx -$span} {$dx <= $span} {incr dx} {
    set rest [expr {$span + 1 - abs($dx)}]
    for {set dy -$rest} {$dy <= $rest} {incr dy} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![info exists bin_box($key)]} continue
      lassign $bin_box($key) x0 y0 x1 y1
      if {max(abs($cx - $x0), abs($cx - $x1)) + max(abs($cy - $y0), abs($cy - $y1)) <= $limit} {
        lappend list $key
        lappend covered_by($key) $index
      }
    }
  }
  lappend cover [lsort $list]
  incr index
}
foreach key [array names bin_box] {
  if {![info exists covered_by($key)]} { error "spares: cells near [string map {, " "} $key] (20 um bins) are out of reach of every place" }
}

# groups overlap when they share a row and stand closer than their width
proc clashes {index chosen} {
  global sites group_width site_width row_height
  lassign [lindex $sites $index] x y
  foreach other $chosen {
    lassign [lindex $sites $other] ox oy
    if {abs($y - $oy) < 2 * $row_height && abs($x - $ox) < $group_width + 4 * $site_width} { return 1 }
  }
  return 0
}

# greedy cover: the place that covers most bins not yet covered, with ties going to a
# region below its share; the gains only fall, so a place is counted again only when its
# last count could still beat the best
set gains {}
set index 0
foreach list $cover {
  lappend gains [list $index [llength $list]]
  incr index
}
set left_over [array size bin_box]
set chosen {}
set placed [dict create]
foreach {region left right} $regions { dict set placed $region 0 }
while {$left_over > 0} {
  set gains [lsort -integer -decreasing -index 1 $gains]
  set best -1
  set best_gain 0
  set best_short 0
  set position 0
  foreach item $gains {
    lassign $item index old
    if {$old < $best_gain || ($old == $best_gain && $best_short)} break
    set gain 0
    if {![clashes $index $chosen]} {
      foreach key [lindex $cover $index] {
        if {![info exists done($key)]} { incr gain }
      }
    }
    lset gains $position 1 $gain
    set region [region_of [lindex [group_centre [lindex $sites $index]] 0]]
    set short [expr {[dict get $placed $region] < [dict get $shares $region]}]
    if {$gain > $best_gain || ($gain == $best_gain && $gain > 0 && $short && !$best_short)} {
      set best $index
      set best_gain $gain
      set best_short $short
    }
    incr position
  }
  if {$best < 0} { error "spares: $left_over bins left that no free place covers" }
  lappend chosen $best
  dict incr placed [region_of [lindex [group_centre [lindex $sites $best]] 0]]
  foreach key [lindex $cover $best] {
    if {![info exists done($key)]} {
      set done($key) 1
      incr left_over -1
    }
  }
}
set greedy_count [llength $chosen]

# redundant groups: those whose every bin another group covers too, fewest bins first
proc cover_counts {chosen} {
  global cover
  array set count {}
  foreach index $chosen {
    foreach key [lindex $cover $index] { incr count($key) }
  }
  array get count
}
proc drop_redundant {chosen} {
  global cover
  array set count [cover_counts $chosen]
  set kept {}
  foreach index [lsort -command {apply {{a b} {
      expr {[llength [lindex $::cover $a]] - [llength [lindex $::cover $b]]}}}} $chosen] {
    set needed 0
    foreach key [lindex $cover $index] {
      if {$count($key) < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $index
    } else {
      foreach key [lindex $cover $index] { incr count($key) -1 }
    }
  }
  return $kept
}
set chosen [drop_redundant $chosen]
set pruned_count [llength $chosen]

# swaps: two groups whose own bins a single free place covers give way to that place
set merged 1
while {$merged} {
  set merged 0
  array unset count
  array set count [cover_counts $chosen]
  foreach first $chosen {
    foreach second $chosen {
      if {$second <= $first} continue
      lassign [group_centre [lindex $sites $first]] ax ay
      lassign [group_centre [lindex $sites $second]] bx by
      if {[distance $ax $ay $bx $by] > 2 * $limit} continue
      array unset pair
      foreach key [concat [lindex $cover $first] [lindex $cover $second]] { incr pair($key) }
      set own {}
      set fewest ""
      foreach key [array names pair] {
        if {$count($key) > $pair($key)} continue
        lappend own $key
        if {$fewest eq "" || [llength $covered_by($key)] < [llength $covered_by($fewest)]} { set fewest $key }
      }
      set rest [lsearch -all -inline -exact -not [lsearch -all -inline -exact -not $chosen $first] $second]
      if {$fewest eq ""} {
        set chosen $rest
        set merged 1
        break
      }
      foreach candidate $covered_by($fewest) {
        set list [lindex $cover $candidate]
        set all 1
        foreach key $own {
          if {[lsearch -exact -sorted $list $key] < 0} {
            set all 0
            break
          }
        }
        if {$all && ![clashes $candidate $rest]} {
          set chosen [concat $rest $candidate]
          set merged 1
          break
        }
      }
      if {$merged} break
    }
    if {$merged} break
  }
}
puts "spares: greedy cover [expr {$greedy_count}] groups, [expr {$pruned_count}] without redundant ones, [llength $chosen] after swaps"
set sites [lmap index $chosen {lindex $sites $index}]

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
