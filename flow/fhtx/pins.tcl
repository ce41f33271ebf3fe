# every pin is placed here on the track grid, since ppl's edge regions do not reach the notch
# edge inside the rectangular die

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# pins on every second track
proc place_edge { names layers lo hi edge edge_at } {
  set block [ord::get_db_block]
  set slots {}
  foreach layer $layers {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr { $edge == "south" ? [$grid getGridX] : [$grid getGridY] }]
    set inside {}
    foreach track $tracks {
      set position [ord::dbu_to_microns $track]
      if { $position >= $lo && $position <= $hi } {
        lappend inside $position
      }
    }
    for { set i 0 } { $i < [llength $inside] } { incr i 2 } {
      lappend slots [list [lindex $inside $i] $layer]
    }
  }
  set slots [lsort -real -index 0 $slots]
  if { [llength $slots] < [llength $names] } {
    error "[llength $names] pins on the $edge edge, but only [llength $slots] slots from $lo to $hi um"
  }

  set length 0.192
  set step [expr { double([llength $slots]) / [llength $names] }]
  set i 0
  foreach name $names {
    lassign [lindex $slots [expr { int($i * $step) }]] position layer
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    switch $edge {
      west {
        set location [list [expr { $edge_at + $length / 2 }] $position]
        set size [list $length $width]
      }
      south {
        set location [list $position [expr { $edge_at + $length / 2 }]]
        set size [list $width $length]
      }
      notch {
        set location [list [expr { $edge_at - $length / 2 }] $position]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr i
  }
}

# grid writes on the west
set west [concat gw_valid gw_ready [port_names gw_slot*] [port_names gw_data*]]
place_edge $west {M4} [expr { $spine_lo + 1.0 }] [expr { $spine_hi - 1.0 }] west 0.0

# MAC links on the notch
set links {}
foreach link {tx0 tx1} {
  lappend links {*}[port_names ${link}_tdata*] {*}[port_names ${link}_tkeep*] \
    ${link}_tlast ${link}_tvalid ${link}_tready
}
place_edge $links {M4 M6} [expr { $notch_y + 2.0 }] [expr { $die_h - 2.0 }] notch $notch_x

# each partition's scan ports leave through the gap west of its column, because chains of the
# western partitions missed their budget on the way to the central channel
proc partition_scan { banks } {
  set names {}
  foreach bank $banks {
    for { set chain [expr { 4 * $bank }] } { $chain < 4 * $bank + 4 } { incr chain } {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  return $names
}
place_edge [partition_scan {0 5}] {M3 M5} 0.5 [expr { [edge u_bank0 xMin] - 0.5 }] south 0.0
place_edge [partition_scan {1 6}] {M3 M5} [expr { [edge u_bank0 xMax] + 0.5 }] [expr { [edge u_bank1 xMin] - 0.5 }] south 0.0
place_edge [partition_scan {2 7}] {M3 M5} [expr { [edge u_bank1 xMax] + 0.5 }] [expr { [edge u_bank2 xMin] - 0.5 }] south 0.0
place_edge [partition_scan {4}] {M3 M5} [expr { [edge u_bank3 xMax] + 0.5 }] [expr { [edge u_bank4 xMin] - 0.5 }] south 0.0

# south edge pins
set top_scan {}
for { set chain 32 } { $chain < 40 } { incr chain } {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south [concat \
  desc_valid desc_ready [port_names desc_data*] sym_strobe [port_names sym_time*] \
  rst_n scan_en clk hclk hresetn \
  hsel [port_names haddr*] [port_names htrans*] hwrite [port_names hsize*] \
  [port_names hwdata*] hready hreadyout hresp [port_names hrdata*] \
  $top_scan [partition_scan {3}]]
place_edge $south {M3 M5 M7} [expr { $south_lo + 0.5 }] [expr { $south_hi - 0.5 }] south 0.0
