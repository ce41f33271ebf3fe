set block [ord::get_db_block]
set die [$block getDieArea]
foreach entry $::fhtx_lifted_pins {
  lassign $entry name layer x y w h
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h]
}
puts "post_global_place: [llength $::fhtx_lifted_pins] south pins back on the die's edge"

# cells over the partitions
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set over 0
foreach cell [$block getInsts] {
  if { [$cell getPlacementStatus] != "PLACED" || [[$cell getMaster] isBlock] } {
    continue
  }
  set c [$cell getBBox]
  set cx [expr { ([$c xMin] + [$c xMax]) / 2 }]
  set cy [expr { ([$c yMin] + [$c yMax]) / 2 }]
  foreach box $partitions {
    lassign $box x0 y0 x1 y1
    if { $cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1 } {
      incr over
      break
    }
  }
}
puts "post_global_place: $over cells over the partitions"

# the gap blockages turn soft, because a repeater on a wire through a hard gap found no site
# within reach
set softened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax] } {
    $blockage setSoft
    incr softened
  }
}
puts "post_global_place: $softened gap blockages made soft"

source flow/common/scan_stitch.tcl
source flow/fhtx/gate_clones.tcl

# each south pin's buffer moves to its gap's mouth at the spine, because beside the pin repair
# strung repeaters that the legalizer split across a partition
set mouth_y 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "grid_bank" && [[$inst getBBox] yMin] < [$die yMax] / 2 } {
    set mouth_y [expr { max($mouth_y, [[$inst getBBox] yMax] + [[$inst getHalo] yMax]) }]
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set pin [$bterm getBBox]
  if { [$bterm getName] in {clk hclk} || [$pin yMin] != [$die yMin] || [llength [$net getITerms]] != 1 } {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set x [expr { ([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2 }]
  $buffer setLocation $x $mouth_y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "post_global_place: $moved south pin buffers moved to y [ord::dbu_to_microns $mouth_y] um"
