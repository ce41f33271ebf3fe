set block [ord::get_db_block]

# 296 data bits a lane
proc lane_registers { lane } {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^u_gather[./]lane_(data|valid)\\\[(\d+)\\\]} [$inst getName] -> field index] } {
      continue
    }
    if { [[$inst getMaster] findMTerm CLK] == "NULL" } {
      continue
    }
    set owner [expr { $field == "data" ? $index / 296 : $index }]
    if { $owner == $lane } {
      lappend registers [list [expr { $field == "data" ? $index : 1000 }] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $registers] { lindex $entry 1 }]
}

proc row_at { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] > $x } {
      return $row
    }
  }
  error "no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# first free site from x
proc free_x { row x width taken } {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr { $origin + (($x - $origin + $site - 1) / $site) * $site }]
  set y [[$row getBBox] yMin]
  foreach box $taken {
    lassign $box y_taken x_min x_max
    if { $y_taken == $y && $x_min < $x + $width && $x_max > $x } {
      return [free_x $row $x_max $width $taken]
    }
  }
  return $x
}

# one block of rows a lane, fixed halfway up the spine at the elbow, because global placement
# left the registers amid the banks and placement regions made it diverge (GPL-0307)
set bank7 [$block findInst u_bank7]
set halo [$bank7 getHalo]
set x0 [expr { [[$bank7 getBBox] xMax] + [$halo xMax] + [ord::microns_to_dbu 0.5] }]
set spine_lo [expr { [[[$block findInst u_bank0] getBBox] yMax] + [$halo yMax] }]
set spine_hi [expr { [[$bank7 getBBox] yMin] - [$halo yMin] }]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box yMin] >= $spine_lo && [$box yMax] <= $spine_hi } {
    lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set per_row 20
set gap [ord::microns_to_dbu 2.0]
set blocks {}
foreach lane {0 1} {
  set registers [lane_registers $lane]
  set height [[[lindex $registers 0] getMaster] getHeight]
  lappend blocks [list $lane $registers [expr { ([llength $registers] + $per_row - 1) / $per_row }] $height]
}
set total [expr { $gap }]
foreach entry $blocks {
  lassign $entry lane registers rows height
  set total [expr { $total + $rows * $height }]
}
set y0 [expr { ($spine_lo + $spine_hi) / 2 - $total / 2 }]
foreach entry $blocks {
  lassign $entry lane registers rows height
  set width [[[lindex $registers 0] getMaster] getWidth]
  for { set r 0 } { $r < $rows } { incr r } {
    set row [row_at $x0 [expr { $y0 + $r * $height }]]
    set x $x0
    foreach inst [lrange $registers [expr { $r * $per_row }] [expr { ($r + 1) * $per_row - 1 }]] {
      set x [free_x $row $x $width $taken]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set x [expr { $x + $width }]
    }
  }
  puts "lane $lane: [llength $registers] registers in $rows rows from x [ord::dbu_to_microns $x0] um, y [ord::dbu_to_microns $y0] um"
  set y0 [expr { $y0 + $rows * $height + $gap }]
}
