source flow/fhtx/geometry.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the notch is a blockage and an obstruction on every layer, since the die can only be a rectangle
set notch [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
  [ord::microns_to_dbu $die_w] [ord::microns_to_dbu $die_h]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# rows end at the notch's west edge, and so does the row below it, whose upper rail the grid
# would leave out on the notch's edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] >= [lindex $notch 1] && [$box xMax] > [lindex $notch 0] } {
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr { ([lindex $notch 0] - [lindex $origin 0]) / [$site getWidth] }]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# partitions, top row mirrored
foreach entry $bank_place {
  lassign $entry name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# partition halos
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach entry $bank_place {
  odb::dbBox_create [$block findInst [lindex $entry 0]] $halo_x $halo_y $halo_x $halo_y
}

# pin edges from placed partitions
proc edge { name side } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [ord::dbu_to_microns [$box $side]]
}
set spine_lo [edge u_bank0 yMax]
set spine_hi [edge u_bank5 yMin]
set south_lo [edge u_bank2 xMax]
set south_hi [edge u_bank3 xMin]

# the margins and channels stay empty, because logic in two gaps got joined by wires across a
# partition, where the top has no horizontal track, and the blockages stay off the partitions,
# which the macro placer's area count would take twice
set pin_strip 8.0
proc block_um { x0 y0 x1 y1 } {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
set bottom_gaps [list [list 0 [edge u_bank0 xMin]]]
foreach {west east} {u_bank0 u_bank1 u_bank1 u_bank2 u_bank2 u_bank3 u_bank3 u_bank4} {
  lappend bottom_gaps [list [edge $west xMax] [edge $east xMin]]
}
# the gaps reach the die's edge but for the central channel's mouth, and the strip beneath the
# bottom row is blocked too, because logic placed there had wires across the partition above it
foreach gap $bottom_gaps {
  set y0 [expr { [lindex $gap 0] == $south_lo ? $pin_strip : 0 }]
  block_um [lindex $gap 0] $y0 [lindex $gap 1] $spine_lo
}
block_um 0 0 $south_lo [edge u_bank0 yMin]
block_um $south_hi 0 [edge u_bank4 xMax] [edge u_bank0 yMin]
set top_gaps [list [list 0 [edge u_bank5 xMin]]]
foreach {west east} {u_bank5 u_bank6 u_bank6 u_bank7} {
  lappend top_gaps [list [edge $west xMax] [edge $east xMin]]
}
foreach gap $top_gaps {
  block_um [lindex $gap 0] $spine_hi [lindex $gap 1] [edge u_bank5 yMax]
}
block_um 0 [edge u_bank5 yMax] [edge u_bank7 xMax] $die_h

source flow/fhtx/pins.tcl
