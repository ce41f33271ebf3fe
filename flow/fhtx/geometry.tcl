# partition size from its abstract, in microns
set bank_master [[ord::get_db] findMaster grid_bank]
if { $bank_master == "NULL" } {
  error "grid_bank has no LEF view loaded"
}
set bank_w [ord::dbu_to_microns [$bank_master getWidth]]
set bank_h [ord::dbu_to_microns [$bank_master getHeight]]

set site_w 0.054
set row_h 0.27

# two rows of partitions with their edge margins, and the spine between them as tall as the
# top's cells and buses need
set edge_margin 6.0
set channel 10.8
set spine_h $::env(FHTX_SPINE_HEIGHT)
set die_h [expr { ceil((2 * ($bank_h + $edge_margin) + $spine_h) / $row_h) * $row_h }]
set die_w [expr { ceil((5 * $bank_w + 4 * $channel + 2 * $edge_margin) / $site_w) * $site_w }]
set edge_x [expr { ($die_w - 5 * $bank_w - 4 * $channel) / 2.0 }]

set column_x {}
for { set i 0 } { $i < 5 } { incr i } {
  lappend column_x [expr { $edge_x + $i * ($bank_w + $channel) }]
}
set bottom_y $edge_margin
set top_y [expr { $die_h - $edge_margin - $bank_h }]

# notch for the MAC in the northeast corner, from the middle of the channel east of the
# top row and from the top of the spine
set notch_x [expr { round(([lindex $column_x 3] - $channel / 2.0) / $site_w) * $site_w }]
set notch_y [expr { floor($top_y / $row_h) * $row_h }]

# banks 0 to 4 in the bottom row from the west, banks 5 to 7 above the first three
set bank_place {}
for { set n 0 } { $n < 8 } { incr n } {
  if { $n < 5 } {
    lappend bank_place [list u_bank$n [lindex $column_x $n] $bottom_y R0]
  } else {
    lappend bank_place [list u_bank$n [lindex $column_x [expr { $n - 5 }]] $top_y MX]
  }
}
