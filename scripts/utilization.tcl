read_db $::env(UTIL_ODB)
set block [ord::get_db_block]
set design [$block getName]

proc um2 { dbu2 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr { double($dbu2) / $dbu / $dbu }
}

proc box_area { box } {
  expr { double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) }
}

# union area of rectangles
proc union_area { rectangles } {
  set edges {}
  foreach rectangle $rectangles {
    lappend edges [lindex $rectangle 0] [lindex $rectangle 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if { $x0 <= $left && $x1 >= $right } {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if { $reach eq "" || $y0 > $reach } {
        set covered [expr { $covered + $y1 - $y0 }]
        set reach $y1
      } elseif { $y1 > $reach } {
        set covered [expr { $covered + $y1 - $reach }]
        set reach $y1
      }
    }
    set area [expr { $area + $covered * ($right - $left) }]
  }
  return $area
}

set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set core_area [box_area $core]
set rows [llength [$block getRows]]

# instances by kind
set logic_area 0.0
set logic_count 0
set tap_area 0.0
set tap_count 0
set fill_count 0
set macro_area 0.0
set macro_names {}
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr { $macro_area + $area }]
      dict incr macro_names [$master getName]
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set grow [expr { $halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }]
      lassign $grow left bottom right top
      lappend keepouts [list [expr { [$box xMin] - $left }] [expr { [$box yMin] - $bottom }] \
        [expr { [$box xMax] + $right }] [expr { [$box yMax] + $top }]]
    }
    CORE_SPACER {
      incr fill_count
    }
    CORE_WELLTAP - ENDCAP* {
      set tap_area [expr { $tap_area + $area }]
      incr tap_count
    }
    default {
      set logic_area [expr { $logic_area + $area }]
      incr logic_count
    }
  }
}

# hard blockages only
set blocked 0
set other_blockages 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
    incr other_blockages
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blocked
}

# keep-outs clipped to core
set clipped {}
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  set x0 [expr { max($x0, $core_x0) }]
  set y0 [expr { max($y0, $core_y0) }]
  set x1 [expr { min($x1, $core_x1) }]
  set y1 [expr { min($y1, $core_y1) }]
  if { $x0 < $x1 && $y0 < $y1 } {
    lappend clipped [list $x0 $y0 $x1 $y1]
  }
}
set free_area [expr { $core_area - [union_area $clipped] }]

set cell_area [expr { $logic_area + $tap_area }]
set macro_list [join [lmap {name count} $macro_names { string cat "$name $count" }] ", "]
puts "$design: $::env(UTIL_ODB)"
puts [format "  %-34s %12.1f um2  %d rows" "core" [um2 $core_area] $rows]
puts [format "  %-34s %12.1f um2  %d cells" "standard cells" [um2 $logic_area] $logic_count]
puts [format "  %-34s %12.1f um2  %d cells" "tap cells" [um2 $tap_area] $tap_count]
puts [format "  %-34s %12s      %d cells" "fillers and decaps, not counted" "" $fill_count]
puts [format "  %-34s %12.1f um2  %s" "macros and partitions" [um2 $macro_area] \
  [expr { $macro_list eq "" ? "none" : $macro_list }]]
puts [format "  %-34s %12.1f um2  %d hard blockages, %d soft or partial left in" \
  "free core (no macro, halo, blockage)" [um2 $free_area] $blocked $other_blockages]

if { $rows == 0 || $logic_count == 0 || $core_area <= 0 || $free_area <= 0 } {
  puts "FAIL utilization $design: $rows rows, $logic_count standard cells, free core [um2 $free_area] um2"
  exit 1
}

set ceiling $::env(UTIL_MAX)
set failed 0
set figures [list \
  "core utilization" [expr { ($cell_area + $macro_area) / $core_area }] "cells, taps and macros over the core" \
  "free-core utilization" [expr { $cell_area / $free_area }] "cells and taps over the free core"]
foreach {name value meaning} $figures {
  set verdict [expr { $value <= $ceiling ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  puts [format "%s utilization %s: %s %.4f (%s), at most %s" $verdict $design $name $value $meaning $ceiling]
}
exit $failed
