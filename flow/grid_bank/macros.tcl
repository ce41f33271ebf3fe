set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set sram_width 16.72
set sram_height 84.0
set site 0.054
set track 0.048

# channel A takes two thirds of the free width, since four SRAMs face it and two face channel B
set free [expr {$core_right - $core_left - 3 * $sram_width}]
set channel_a [expr {2.0 * $free / 3.0}]
set column_x [list \
  [expr {$site * ceil($core_left / $site)}] \
  [expr {$site * round(($core_left + $sram_width + $channel_a) / $site)}] \
  [expr {$site * floor(($core_right - $sram_width) / $site)}]]
set pins_east {1 0 0}

# the lower SRAM is flipped so that both halves' read data pins meet mid column, and sits
# half a track off the grid to keep its M4 pins on M4 tracks
set lower_y [expr {$track * ceil(($core_bottom - $track / 2) / $track) + $track / 2}]
set upper_y [expr {$track * ceil(($lower_y + $sram_height) / $track)}]

# four-row halo for escape vias
set halo [ord::microns_to_dbu 1.08]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_sram(\d)/} [$inst getName] -> index]} {
    error "macros.tcl: no SRAM index in [$inst getName]"
  }

  # column and half by index
  set column [expr {$index % 3}]
  set east [lindex $pins_east $column]
  if {$index < 3} {
    set y $lower_y
    set orient [expr {$east ? "R180" : "MX"}]
  } else {
    set y $upper_y
    set orient [expr {$east ? "MY" : "R0"}]
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] -orientation $orient
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  incr placed
}

if {$placed != 6} {
  error "macros.tcl: placed $placed SRAMs, the partition has six"
}
