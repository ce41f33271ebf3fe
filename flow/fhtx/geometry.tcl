# partition size from its abstract, in microns
set bank_master [[ord::get_db] findMaster grid_bank]
if { $bank_master == "NULL" } {
  error "grid_bank has no LEF view loaded"
}
set bank_w [ord::dbu_to_microns [$bank_master getWidth]]
set bank_h [ord::dbu_to_microns [$bank_master getHeight]]

set site_w 0.054
set row_h 0.27

# the top row and its edge margin fill the height beside the notch (45%),
# and the bounding box is 1.4 times as wide as it is tall
set edge_margin 6.0
set die_h [expr { ceil(($bank_h + $edge_margin) / 0.45 / $row_h) * $row_h }]
set die_w [expr { ceil(1.4 * $die_h / $site_w) * $site_w }]

# notch for the MAC in the northeast corner: 40% of the width, 45% of the height
set notch_x [expr { round(0.6 * $die_w / $site_w) * $site_w }]
set notch_y [expr { round(0.55 * $die_h / $row_h) * $row_h }]

# five columns, with the channels as wide as the width allows up to 12 um
set channel [expr { min(12.0, ($die_w - 5 * $bank_w - 2 * $edge_margin) / 4.0) }]
set edge_x [expr { ($die_w - 5 * $bank_w - 4 * $channel) / 2.0 }]
if { $channel < 4.0 } {
  error "grid_bank is $bank_w um wide, which leaves channels of only $channel um"
}

set column_x {}
for { set i 0 } { $i < 5 } { incr i } {
  lappend column_x [expr { $edge_x + $i * ($bank_w + $channel) }]
}
set bottom_y $edge_margin
set top_y [expr { $die_h - $edge_margin - $bank_h }]

# banks 0 to 4 in the bottom row from the west, banks 5 to 7 above the first three
set bank_place {}
for { set n 0 } { $n < 8 } { incr n } {
  if { $n < 5 } {
    lappend bank_place [list u_bank$n [lindex $column_x $n] $bottom_y R0]
  } else {
    lappend bank_place [list u_bank$n [lindex $column_x [expr { $n - 5 }]] $top_y MX]
  }
}
