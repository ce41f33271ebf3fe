proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# north edge ports by interface
set order [concat \
  [port_bits rt_data*] [port_bits rt_valid] [port_bits rt_lane] \
  [port_bits wr_credit] \
  [port_bits scan_out*] [port_bits scan_in*] [port_bits scan_en] \
  [port_bits clk] [port_bits rst_n] \
  [port_bits rd_valid] [port_bits rd_lane] [port_bits rd_width*] [port_bits rd_row*] \
  [port_bits wr_valid] [port_bits wr_row*] [port_bits wr_data*]]

if {[llength $order] != [llength [get_ports *]]} {
  error "pins.tcl places [llength $order] of [llength [get_ports *]] ports"
}

# a pitch of three M5 tracks leaves two free tracks between neighbours for the escape routes
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]
set track 0.048
set pitch [expr {3 * $track}]
set span [expr {([llength $order] - 1) * $pitch}]
if {$span > $die_width - 2.0} {
  error "the north edge is $die_width um wide and the pins need $span um"
}

set pin_y [expr {$die_top - 0.120}]
set first [expr {0.012 + $track * round(($die_width - $span) / 2.0 / $track)}]
set index 0
foreach name $order {
  set x [expr {$first + $index * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -pin_size {0.024 0.240} -force_to_die_boundary
  incr index
}
