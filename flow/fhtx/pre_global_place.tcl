source flow/fhtx/lane_registers.tcl

# the south pins wait at their gap's mouth until post_global_place.tcl, because at the die's
# edge they pulled logic down over the bottom partitions
set die [$block getDieArea]
set lift_y 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [$die yMax] / 2 } {
    set lift_y [expr { max($lift_y, [[$inst getBBox] yMax] + [[$inst getHalo] yMax]) }]
  }
}
set ::fhtx_lifted_pins {}
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  if { [$bterm getName] in {clk hclk} || [$pin yMin] != [$die yMin] } {
    continue
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [ord::dbu_to_microns [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
  set w [ord::dbu_to_microns [$pin dx]]
  set h [ord::dbu_to_microns [$pin dy]]
  set y [ord::dbu_to_microns [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]
  lappend ::fhtx_lifted_pins [list [$bterm getName] $layer $x $y $w $h]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr { [ord::dbu_to_microns $lift_y] + $h / 2 }]] \
    -pin_size [list $w $h]
}
puts "pre_global_place: [llength $::fhtx_lifted_pins] south pins lifted to y [ord::dbu_to_microns $lift_y] um"
