# The lane registers are placed here, fixed, in the spine at the elbow's west edge, halfway up the
# spine, where both halves of each lane's merge end, and the lane buffers and framers follow them
# into the elbow. The farthest return pins, banks 0 and 5, are then about 400 um away. Left to global
# placement the registers sat at the middle of the eight banks, and the lane buffers behind them
# followed. Placement regions did not serve, because global placement treats them as fences and
# then diverged (GPL-0307)
set block [ord::get_db_block]

# lane_data is flattened to 592 bits, 296 for each lane, and lane_valid has one bit a lane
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

# the first free site at or after x in a row, past the tap cells already there (taken: y xmin xmax)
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

# one block of rows for each lane, lane 0 below lane 1 as the links' pins run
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
