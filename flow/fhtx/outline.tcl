source flow/fhtx/geometry.tcl

# the core stays four rows inside the die so that the outer rails keep their vias
set core_inset [expr { 4 * $row_h }]
set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $core_inset $core_inset [expr { $die_w - $core_inset }] [expr { $die_h - $core_inset }]]
puts [format "fhtx outline: %.3f x %.3f um, notch from x %.3f and y %.3f, channels %.3f um" \
  $die_w $die_h $notch_x $notch_y $channel]
