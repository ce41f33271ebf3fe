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

# clock port of a flop
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan_stitch: [$flop getName] has an undriven clock"
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    set input [expr {$clock ne "NULL" ? $clock : [first_input $inst]}]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      error "scan_stitch: the clock of [$flop getName] comes from [$inst getName], which has no clock input"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# synchronizer second stage
proc second_stage {flop} {
  set stages {}
  set gates 0
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend stages $inst
      } elseif {[regexp {^(SDF|DFF|ICG|grid_bank)} $master] || [incr gates] > 8} {
        error "scan_stitch: synchronizer stage [$flop getName] drives [$inst getName] ($master)"
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $stages] != 1} {
    error "scan_stitch: synchronizer stage [$flop getName] feeds [llength $stages] flip-flops, not one"
  }
  return [lindex $stages 0]
}

# serpentine over bands of rows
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

# drop unloaded nets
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

# port buffer beside the pin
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
  set width [[$buffer getMaster] getWidth]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port $inst] [list {*}[centre $inst] $inst]
  }
}
dict for {domain flops} $domains {
  if {![dict exists $::env(SCAN_CHAINS) $domain]} {
    error "scan_stitch: [llength $flops] scan flops are clocked by $domain, which SCAN_CHAINS leaves out"
  }
}
dict for {domain chains} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $domain]} {
    error "scan_stitch: SCAN_CHAINS gives $domain $chains chains, but no scan flop is clocked by it"
  }
}

# each synchronizer's second stage follows its first, so that the first drives nothing else
# and never ends a chain
set followers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {_sync[./]meta[^./]*$} [$inst getName]]} {
    dict set followers $inst [second_stage $inst]
  }
}
set paired [dict values $followers]

# one strip per chain
set chain 0
if {[info exists ::env(SCAN_PORT_OFFSET)] && $::env(SCAN_PORT_OFFSET) ne ""} {
  set chain $::env(SCAN_PORT_OFFSET)
}
set report {}
dict for {domain chains} $::env(SCAN_CHAINS) {
  set flops {}
  foreach flop [lsort -integer -index 0 [dict get $domains $domain]] {
    if {[lindex $flop 2] ni $paired} {
      lappend flops $flop
    }
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan_stitch: $total scan flops clocked by $domain are too few for $chains chains"
  }
  set start 0
  for {set strip 0} {$strip < $chains} {incr strip} {
    set length [expr {$total / $chains + ($strip < $total % $chains ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # chain out and back
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      error "scan_stitch: chain $chain has no scan_in\[$chain\] port"
    }
    set pin [$port getBBox]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    set away [expr {$middle * [llength $members] > $sum}]
    set half [expr {$length / 2}]
    set band [expr {$::env(SCAN_BAND_ROWS) * $row_height}]
    set order {}
    foreach flop [concat \
      [serpentine [lrange $members 0 [expr {$half - 1}]] $band $away] \
      [serpentine [lrange $members $half end] $band [expr {!$away}]]] {
      lappend order $flop
      set inst [lindex $flop 2]
      if {[dict exists $followers $inst]} {
        set follower [dict get $followers $inst]
        lappend order [list {*}[centre $follower] $follower]
      }
    }

    # stitch the chain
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

    # last QN to scan_out
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      error "scan_stitch: chain $chain has no scan_out\[$chain\] port"
    }
    set constant [$port getNet]
    if {$constant ne "NULL"} {
      $port disconnect
      drop_unloaded $constant
    }
    port_buffer $port "scan_output_buffer$chain" $source [odb::dbNet_create $block "scan_out\[$chain\]"]

    lappend report [list $chain $domain [llength $order] [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
    incr chain
  }
}

# scan_en gets its own buffer, since buffer_ports skips it under case analysis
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
