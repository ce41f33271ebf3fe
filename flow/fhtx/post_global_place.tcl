# The gap blockages turn soft, so that the repeaters that repair_design puts on the wires through a
# gap can be legalized beside them; hard, one such buffer found no site within reach. The notch
# stays hard.
set block [ord::get_db_block]
set die [$block getDieArea]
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
