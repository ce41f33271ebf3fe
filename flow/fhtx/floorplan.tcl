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

# rows that reach into the notch end at its west edge, so no tap or rail lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] > [lindex $notch 1] && [$box xMax] > [lindex $notch 0] } {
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

# the channels between partitions and the margins beside them carry wires only. Cells that global
# placement put there joined the spine over the partitions, whose horizontal capacity is zero, and
# global route overflowed there. The pin channel stays open at its foot for the port buffers
proc keep_out { x0 y0 x1 y1 } {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set bottom_lo [edge u_bank0 yMin]
set top_hi [edge u_bank5 yMax]
foreach {west east} {u_bank0 u_bank1 u_bank1 u_bank2 u_bank3 u_bank4} {
  keep_out [edge $west xMax] $bottom_lo [edge $east xMin] $spine_lo
}
keep_out $south_lo [expr { $bottom_lo + 6.0 }] $south_hi $spine_lo
foreach {west east} {u_bank5 u_bank6 u_bank6 u_bank7} {
  keep_out [edge $west xMax] $spine_hi [edge $east xMin] $top_hi
}
keep_out $core_x0 $bottom_lo [edge u_bank0 xMin] $spine_lo
keep_out [edge u_bank4 xMax] $bottom_lo $core_x1 $spine_lo
keep_out $core_x0 $spine_hi [edge u_bank5 xMin] $core_y1
keep_out [edge u_bank7 xMax] $spine_hi $notch_x $core_y1
keep_out [edge u_bank5 xMin] $top_hi [edge u_bank7 xMax] $core_y1

source flow/fhtx/pins.tcl
