set block [ord::get_db_block]
set span [ord::microns_to_dbu $::env(FHTX_GATE_SPAN)]

proc sink_box { sinks } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# split along the longer side
proc split_sinks { sinks span } {
  lassign [sink_box $sinks] x0 y0 x1 y1
  if { ($x1 - $x0) + ($y1 - $y0) <= $span || [llength $sinks] < 8 } {
    return [list $sinks]
  }
  set axis [expr { ($x1 - $x0) >= ($y1 - $y0) ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $span] \
    [split_sinks [lrange $sorted $half end] $span]]
}

# a clock gate whose registers spread over more than FHTX_GATE_SPAN is cloned by location,
# because a wide gated subtree took three buffer levels below its gate
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set clones 0
set split 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
      if { $iterm != $output } {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
      }
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set parts [split_sinks $sinks $span]
  if { [llength $parts] == 1 } {
    continue
  }
  incr split
  set master [$gate getMaster]
  set part 0
  foreach sinks $parts {
    lassign [sink_box $sinks] x0 y0 x1 y1
    if { $part == 0 } {
      set target $gate
    } else {
      set target [odb::dbInst_create $block $master "[$gate getName]_part$part"]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$target findITerm GCLK] connect [odb::dbNet_create $block "[$net getName]_part$part"]
      incr clones
    }
    set clock [[$target findITerm GCLK] getNet]
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      if { [$iterm getNet] != $clock } {
        $iterm disconnect
        $iterm connect $clock
      }
    }
    $target setLocation [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
    $target setPlacementStatus PLACED
    incr part
  }
}
puts "gate_clones: $split clock gates split by location, $clones clones added"
