set block [ord::get_db_block]

proc restitch_next { net } {
  # next scan input
  set passed {}
  set nets [list $net]
  set found {}
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" || [string match scan_output_buffer* [$inst getName]] } {
        lappend found $iterm
      } elseif { [regexp {^(BUF|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend passed $inst
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    error "scan_restitch: [$net getName] reaches [llength $found] scan inputs"
  }
  return [list [lindex $found 0] $passed]
}

set first_chain $::env(SCAN_PORT_OFFSET)
set chains 0
foreach { domain count } $::env(SCAN_CHAINS) {
  incr chains $count
}
set links_before 0
set links_after 0
set length_before 0
set length_after 0
set buffers {}

# each chain is stitched again so that a leaf net's registers follow each other, because a
# link between leaf nets counts clock path as hold skew and nearly every link took a delay cell
for { set chain $first_chain } { $chain < $first_chain + $chains } { incr chain } {
  set input_buffer [$block findInst scan_input_buffer$chain]
  set output_buffer [$block findInst scan_output_buffer$chain]
  if { $input_buffer eq "NULL" || $output_buffer eq "NULL" } {
    error "scan_restitch: chain $chain has no port buffers"
  }
  set start [[$input_buffer findITerm Y] getNet]

  # chain as placed
  set net $start
  set flops {}
  while { 1 } {
    lassign [restitch_next $net] iterm passed
    lappend buffers {*}$passed
    set inst [$iterm getInst]
    if { $inst eq $output_buffer } {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set units {}
  for { set i 0 } { $i < [llength $flops] } { incr i } {
    set flop [lindex $flops $i]
    if { [regexp {_sync[./]meta[^./]*$} [$flop getName]] } {
      lappend units [list $i $flop [lindex $flops [incr i]]]
    } else {
      lappend units [list $i $flop]
    }
  }

  # leaf nets by mean position
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [[[[lindex $unit 1] findITerm CLK] getNet] getName] $unit
  }
  set keyed {}
  dict for { leaf members } $groups {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit 0]
    }
    lappend keyed [list [expr { double($sum) / [llength $members] }] $members]
  }
  # nearest neighbour within a leaf
  set order {}
  set here [$input_buffer getLocation]
  foreach entry [lsort -real -index 0 $keyed] {
    set left [lindex $entry 1]
    while { [llength $left] } {
      set best 0
      set best_distance -1
      set i 0
      foreach unit $left {
        set at [[lindex $unit 1] getLocation]
        set distance [expr { abs([lindex $at 0] - [lindex $here 0]) + abs([lindex $at 1] - [lindex $here 1]) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order {*}[lrange $unit 1 end]
      set here [[lindex $unit end] getLocation]
    }
  }

  # leaf net links
  foreach { sequence counter length } [list $flops links_before length_before $order links_after length_after] {
    for { set i 1 } { $i < [llength $sequence] } { incr i } {
      set a [lindex $sequence [expr { $i - 1 }]]
      set b [lindex $sequence $i]
      if { [[[$a findITerm CLK] getNet] getName] ne [[[$b findITerm CLK] getNet] getName] } {
        incr $counter
      }
      set pa [$a getLocation]
      set pb [$b getLocation]
      incr $length [expr { abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1]) }]
    }
  }

  # stitch in the new order
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set output_input [$output_buffer findITerm A]
  $output_input disconnect
  set source $start
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }
  $output_input connect $source
}

# unloaded repair buffers
set removed 0
set left [lsort -unique $buffers]
set changed 1
while { $changed } {
  set changed 0
  set kept {}
  foreach buffer $left {
    set net [[$buffer findITerm Y] getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    } else {
      lappend kept $buffer
    }
  }
  set left $kept
}
puts [format "scan_restitch: %d chains; links between leaf nets %d before, %d after; link length %.0f um before, %.0f um after; %d buffers removed" \
  $chains $links_before $links_after [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after] $removed]
