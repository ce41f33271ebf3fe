# partition size in microns
set bank_master [[ord::get_db] findMaster grid_bank]
if { $bank_master == "NULL" } {
  error "grid_bank has no LEF view loaded"
}
set bank_w [ord::dbu_to_microns [$bank_master getWidth]]
set bank_h [ord::dbu_to_microns [$bank_master getHeight]]

set site_w 0.054
set row_h 0.27

# die from the notch edge
set edge_margin 6.0
set channel 10.8
set spine_h $::env(FHTX_SPINE_HEIGHT)
set notch_y [expr { ceil(($edge_margin + $bank_h + $spine_h) / $row_h) * $row_h }]
set die_h [expr { floor($notch_y / 0.55 / $row_h) * $row_h }]
set die_w [expr { round(1.4 * $die_h / $site_w) * $site_w }]
set notch_x [expr { round(0.6 * $die_w / $site_w) * $site_w }]

# columns from the west margin
set column_x {}
for { set i 0 } { $i < 5 } { incr i } {
  lappend column_x [expr { $edge_margin + $i * ($bank_w + $channel) }]
}
set bottom_y $edge_margin
set top_y [expr { $die_h - $edge_margin - $bank_h }]

# bank positions
set bank_place {}
for { set n 0 } { $n < 8 } { incr n } {
  if { $n < 5 } {
    lappend bank_place [list u_bank$n [lindex $column_x $n] $bottom_y R0]
  } else {
    lappend bank_place [list u_bank$n [lindex $column_x [expr { $n - 5 }]] $top_y MX]
  }
}
