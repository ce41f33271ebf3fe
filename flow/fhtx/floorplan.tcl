source flow/fhtx/geometry.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# notch for the MAC: OpenROAD's die is a rectangle, so the notch is a hard
# placement blockage plus a routing obstruction on every metal layer
set notch [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
  [ord::microns_to_dbu $die_w] [ord::microns_to_dbu $die_h]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# rows that reach into the notch end at its west edge, so no tap or rail lands there. The row just
# below it ends there too, because its upper rail would lie on the notch's edge, where the grid
# leaves it out and cuts off the row's cells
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

# partitions: bottom row as drawn, top row mirrored about the x axis so that its pins face the spine
foreach entry $bank_place {
  lassign $entry name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# placement halo on every partition, as wide as the row cut around it
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach entry $bank_place {
  odb::dbBox_create [$block findInst [lindex $entry 0]] $halo_x $halo_y $halo_x $halo_y
}

# pin edges from the partitions as placed, which place_macro has put on the track grid
proc edge { name side } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [ord::dbu_to_microns [$box $side]]
}
set spine_lo [edge u_bank0 yMax]
set spine_hi [edge u_bank5 yMin]
set south_lo [edge u_bank2 xMax]
set south_hi [edge u_bank3 xMin]

# The margins and channels beside the partitions stay empty but for the central channel's mouth on
# the south edge, for the south pins' buffers, so the pins' wires run straight up the channel. Logic that the placer pulled
# into two different gaps was joined by wires straight across a partition, where the top has no
# horizontal track. The elbow north of the spine and the arm's east tip stay open for the top's
# logic. The blockages stay off the partitions, because the macro placer's area count takes them
# twice, and post_global_place.tcl makes them soft once global placement is done.
set pin_strip 8.0
proc block_um { x0 y0 x1 y1 } {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
set bottom_gaps [list [list 0 [edge u_bank0 xMin]]]
foreach {west east} {u_bank0 u_bank1 u_bank1 u_bank2 u_bank2 u_bank3 u_bank3 u_bank4} {
  lappend bottom_gaps [list [edge $west xMax] [edge $east xMin]]
}
# The gaps start at the die's edge, but for the central channel's mouth, where the south pins lie,
# and the strip beneath the bottom row is closed too. Run 14 placed the bus interface's logic in
# that strip beneath bank 3, and its wires crossed the partition on M2 and M4.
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
