set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set span [ord::microns_to_dbu $::env(SRAM_CLOCK_SPAN)]

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc worst_slack {kind args} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# candidate taps
set taps {}
set front [list [list [[$block findBTerm clk] getNet] 0.0]]
while {[llength $front]} {
  set front [lassign $front tap]
  lappend taps $tap
  foreach iterm [[lindex $tap 0] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [signal_pin $inst 1]
      if {[$output getNet] ne "NULL"} {
        set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
        lappend front [list [$output getNet] $arrival]
      }
    }
  }
}

# rows of SRAM clock pins
set rows {}
foreach entry [lsort -integer -index 1 [lmap entry $::sram_clocks {
  set box [[lindex $entry 0] getBBox]
  list [lindex $entry 0] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
}]] {
  lassign $entry pin y x
  if {![llength $rows] || $y - [lindex $rows end end 1] > $span} {
    lappend rows {}
  }
  lset rows end [concat [lindex $rows end] [list $entry]]
}

set root [[$block findBTerm clk] getBBox]
set root_x [expr {([$root xMin] + [$root xMax]) / 2}]
set root_y [expr {([$root yMin] + [$root yMax]) / 2}]

# one branch for each row
set index 0
foreach row $rows {
  set pins [lmap entry $row {lindex $entry 0}]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $row {lindex $entry 2}]] / [llength $row]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $row {lindex $entry 1}]] / [llength $row]}]
  set distance [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
  set count [expr {max(1, int(ceil(double($distance) / $span)))}]

  # a buffer at each SRAM, since its clock pin alone is 25 fF
  set buffers {}
  set net ""
  set places {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend places [list \
      [expr {$root_x + ($centre_x - $root_x) * $step / $count}] \
      [expr {$root_y + ($centre_y - $root_y) * $step / $count}] {}]
  }
  foreach entry $row {
    lassign $entry pin y x
    lappend places [list $x $y $pin]
  }
  foreach place $places {
    lassign $place x y pin
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer${index}_[llength $buffers]"]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [signal_pin $buffer 0] connect [expr {$net eq "" ? [$block findNet clk] : $net}]
    set output [odb::dbNet_create $block "sram_clock${index}_[llength $buffers]"]
    $output setSigType CLOCK
    [signal_pin $buffer 1] connect $output
    if {$pin eq ""} {
      set net $output
    } else {
      $pin connect $output
    }
    lappend buffers $buffer
  }
  set input [signal_pin [lindex $buffers 0] 0]

  # the branch takes the latest tap that leaves SRAM_HOLD_MARGIN on the SRAM's inputs, since
  # registers on the same edge cannot give its 50 ps hold without several buffers an input
  set names [lmap pin $pins {[$pin getInst] getName}]
  set srams [get_cells $names]
  set data [get_pins [concat {*}[lmap name $names {list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in}]]]
  set clock_pin [get_pins [lindex $names 0]/clk]
  set chosen ""
  foreach tap [lsort -real -index 1 $taps] {
    lassign $tap net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set hold [worst_slack min -to $data]
    set setup [expr {min([worst_slack max -to $data], [worst_slack max -from $srams])}]
    puts [format "sram_clock: row %d tap %-28s SRAM clock %6.1f ps, hold %6.1f ps, setup %6.1f ps" \
      $index [$net getName] [get_property $clock_pin arrival_max_rise] $hold $setup]
    if {$hold < $::env(SRAM_HOLD_MARGIN) || $setup < 0} {
      break
    }
    set chosen $net
  }
  if {$chosen eq ""} {
    set chosen [lindex [lsort -real -index 1 $taps] 0 0]
  }
  $input disconnect
  $input connect $chosen
  puts "sram_clock: row $index of [llength $pins] SRAMs, $count buffers, tapped at [$chosen getName]"
  incr index
}
estimate_parasitics -placement
