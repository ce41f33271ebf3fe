proc ::broadcast_is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] && ![string match clk* [$inst getName]] }]
}

proc ::broadcast_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# nets to several partitions are rebuilt as repeated trunks along the spine, because
# placement's repair left them as slow chains of small buffers far apart
proc ::broadcast_build { } {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu $::env(FHTX_BROADCAST_STEP)]
  set master [[ord::get_db] findMaster $::env(FHTX_BROADCAST_BUFFER)]
  set tap_master [[ord::get_db] findMaster $::env(FHTX_BROADCAST_TAP)]
  set taps 0

  # spine above the bottom row
  set low 0
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend partitions $inst
      if { [$inst getOrient] eq "R0" } {
        set low [expr { max($low, [[$inst getBBox] yMax]) }]
      }
    }
  }
  set margin [ord::microns_to_dbu 8]
  set high [expr { int($low + [ord::microns_to_dbu $::env(FHTX_SPINE_HEIGHT)] - $margin) }]
  set low [expr { int($low + $margin) }]

  # non-buffer roots of partition inputs
  set roots [dict create]
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      while { 1 } {
        set driver [::broadcast_driver $net]
        if { $driver eq "" || ![::broadcast_is_buffer [$driver getInst]] } {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if { $driver ne "" } {
        dict set roots [$net getName] $net
      }
    }
  }

  set rebuilt 0
  set removed 0
  set added 0
  set index 0
  dict for {name root} $roots {
    # tree below the root
    set buffers {}
    set loads {}
    set nets [list $root]
    set queue [list $root]
    while { [llength $queue] } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [::broadcast_is_buffer $inst] } {
          lappend buffers $inst
          set next [[$inst findITerm Y] getNet]
          lappend nets $next
          lappend queue $next
        } else {
          lappend loads $iterm
        }
      }
    }
    set banks 0
    set others 0
    foreach iterm $loads {
      if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
        incr banks
      } else {
        incr others
      }
    }
    if { $banks < 3 || $others > 16 || [llength [$root getBTerms]] > 0 } {
      continue
    }

    # remove the old tree
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach inst $buffers {
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net [lrange $nets 1 end] {
      odb::dbNet_destroy $net
    }

    set driver [::broadcast_driver $root]
    lassign [[$driver getInst] getLocation] x0 y0
    # spread trunk heights
    set y [expr { $low + (($index * 7919) % 997) * ($high - $low) / 997 }]
    incr index

    set east {}
    set west {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x
      if { $x >= $x0 } {
        lappend east [list $x $iterm]
      } else {
        lappend west [list $x $iterm]
      }
    }
    foreach side [list [lsort -integer -index 0 $east] [lsort -integer -decreasing -index 0 $west]] \
      sign {1 -1} {
      set net $root
      set at $x0
      foreach load $side {
        lassign $load x iterm
        while { abs($x - $at) > $step } {
          set at [expr { $at + $sign * $step }]
          set buffer [odb::dbInst_create $block $master "broadcast_${rebuilt}_$added"]
          [$buffer findITerm A] connect $net
          set net [odb::dbNet_create $block "broadcast_net_${rebuilt}_$added"]
          [$buffer findITerm Y] connect $net
          $buffer setLocation $at $y
          $buffer setPlacementStatus PLACED
          incr added
        }
        # each partition pin gets its own buffer, since the view limits its transition to 60 ps
        if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
          set tap [odb::dbInst_create $block $tap_master "broadcast_tap_${rebuilt}_$taps"]
          [$tap findITerm A] connect $net
          set tap_net [odb::dbNet_create $block "broadcast_tap_net_${rebuilt}_$taps"]
          [$tap findITerm Y] connect $tap_net
          $iterm connect $tap_net
          lassign [$iterm getAvgXY] found px py
          # buffer on the spine side
          $tap setLocation $px [expr { $py > $y ? $py - 2000 : $py + 500 }]
          $tap setPlacementStatus PLACED
          incr taps
        } else {
          $iterm connect $net
        }
      }
    }
    incr rebuilt
  }
  puts "broadcast: $rebuilt nets rebuilt as trunks, $removed buffers removed, $added repeaters and $taps\
    pin buffers added"
}
