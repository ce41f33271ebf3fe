# SCAN_CHAINS pairs each clock port with its number of chains ("clk 4"), which take scan_in and
# scan_out bits in that order
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie {iterm} {
  return [expr {$iterm ne "" && [string match TIE* [[[$iterm getInst] getMaster] getName]]}]
}

# the clock port behind a flop, through buffers and clock gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan_stitch: [$flop getName] has an undriven clock"
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    set net [expr {$clock ne "NULL" ? [$clock getNet] : [[first_input $inst] getNet]}]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# bands of rows, north to south when southward is set, taken west to east and back in turn
proc serpentine {flops band southward} {
  set banded {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {$y / $band}]
    lappend banded [list [expr {$southward ? -$row : $row}] $x $flop]
  }
  set order {}
  set eastward 1
  set run {}
  set previous ""
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lassign $entry row x flop
    if {$row ne $previous && [llength $run]} {
      lappend order {*}[expr {$eastward ? $run : [lreverse $run]}]
      set eastward [expr {!$eastward}]
      set run {}
    }
    set previous $row
    lappend run $flop
  }
  lappend order {*}[expr {$eastward ? $run : [lreverse $run]}]
  return $order
}

# removes a net that drives nothing, with the tie cells and buffers that served only it
proc drop_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[driver_of $net] getInst]
    set input [first_input $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq ""} {
      return
    }
    set net [$input getNet]
  }
}

# a buffer beside a port, between the nets given
proc port_buffer {port name input output} {
  set block [$port getBlock]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  [first_input $buffer] connect $input
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$input getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $output
      }
    }
  } else {
    $port connect $output
  }
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation [$pin xMin] [expr {[$core yMax] - $height}]
  $buffer setPlacementStatus PLACED
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port $inst] [list {*}[centre $inst] $inst]
  }
}
foreach domain [dict keys $domains] {
  if {![dict exists $::env(SCAN_CHAINS) $domain]} {
    error "scan_stitch: flops clocked by $domain, which SCAN_CHAINS leaves out"
  }
}

# strips of equal count from west to east, one a chain
set chain 0
set report {}
dict for {domain chains} $::env(SCAN_CHAINS) {
  set flops [lsort -integer -index 0 [dict get $domains $domain]]
  set total [llength $flops]
  set start 0
  for {set strip 0} {$strip < $chains} {incr strip} {
    set length [expr {$total / $chains + ($strip < $total % $chains ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain runs down the west half of its strip and back up the east half, so that it starts and
    # ends beside the ports on the north edge.
    set half [expr {$length / 2}]
    set band [expr {$::env(SCAN_BAND_ROWS) * $row_height}]
    set order [concat \
      [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $members $half end] $band 0]]

    # scan_in feeds the first SI through a port buffer, and each QN the next SI
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
      $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set source [odb::dbNet_create $block "scan_input$chain"]
    port_buffer $port "scan_input_buffer$chain" [$port getNet] $source
    foreach flop $order {
      set inst [lindex $flop 2]
      set si [$inst findITerm SI]
      set tie [$si getNet]
      $si disconnect
      if {$tie ne "NULL"} {
        drop_unloaded $tie
      }
      $si connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $source
      }
    }

    # the last QN drives scan_out through a port buffer, in place of the constant
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    drop_unloaded $constant
    port_buffer $port "scan_output_buffer$chain" $source [odb::dbNet_create $block "scan_out\[$chain\]"]

    lappend report [list $chain $domain $length [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
    incr chain
  }
}

# buffer_ports passes over scan_en, which the functional constraints hold at 0
set port [$block findBTerm scan_en]
set loads [lmap iterm [[$port getNet] getITerms] {[$iterm getInst] getMaster}]
if {[llength $loads] != 1 || ![string match BUF* [[lindex $loads 0] getName]]} {
  port_buffer $port scan_enable_buffer [$port getNet] [odb::dbNet_create $block scan_enable]
}

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $report {
  puts $file [join $line "  "]
}
close $file
puts "scan_stitch: [llength $report] chains of [lsort -unique -integer [lmap line $report {lindex $line 2}]] flops"
