proc ::balance_view_insertion { lib } {
  # partition insertion delay
  set text [read [set f [open $lib]]]
  close $f
  if { ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
          $text -> value] } {
    error "clock_balance: no max_clock_tree_path in $lib"
  }
  return $value
}

# leaf groups by clock net
proc ::balance_groups { bank_offset } {
  set groups [dict create]
  set block [ord::get_db_block]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if { [string match grid_bank* $ref] } {
      # partitions at their own pin
      set name [get_full_name $pin]
      dict set groups $name [list $name $bank_offset [list $name]]
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if { [dict exists $groups $net_name] } {
      set entry [dict get $groups $net_name]
      dict set groups $net_name [lreplace $entry 2 2 [concat [lindex $entry 2] [list [get_full_name $pin]]]]
      continue
    }
    set driver [::balance_driver_input [get_full_name $pin]]
    if { $driver eq "" } {
      continue
    }
    dict set groups $net_name [list $driver 0.0 [list [get_full_name $pin]]]
  }

  # a group with a shared driver is buffered below it, since buffers ahead of the driver delay its
  # whole subtree
  dict for {name entry} $groups {
    if { [string match u_bank* $name] } {
      continue
    }
    set cell [get_cells -of_objects [get_pins [lindex $entry 0]]]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if { [llength $loads] > [llength [lindex $entry 2]] } {
      dict set groups $name [lreplace $entry 0 0 shared]
    }
  }
  return $groups
}

proc ::balance_mean { entry } {
  set sum 0.0
  set count 0
  foreach name [lindex $entry 2] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set sum [expr { $sum + $arrival }]
    incr count
  }
  return [expr { $sum / $count + [lindex $entry 1] }]
}

proc ::balance_report { groups label } {
  set means {}
  dict for {name entry} $groups {
    lappend means [::balance_mean $entry]
  }
  set means [lsort -real $means]
  set count [llength $means]
  puts [format "clock_balance: %s: %d groups, mean arrival at SS from %.1f to %.1f ps, median %.1f" \
    $label $count [lindex $means 0] [lindex $means end] [lindex $means [expr { $count / 2 }]]]
  return $means
}

# driving buffer or gate input
proc ::balance_driver_input { pin } {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver_pin [get_pins -of_objects $net -filter "direction==output"] {
    set driver_inst [get_cells -of_objects $driver_pin]
    set driver_ref [get_property $driver_inst ref_name]
    if { [string match ICG* $driver_ref] } {
      return [get_full_name $driver_inst]/CLK
    } elseif { [string match BUF* $driver_ref] } {
      return [get_full_name $driver_inst]/A
    }
  }
  return ""
}

# clock gate above a group
proc ::balance_gate_of { pin } {
  while { $pin ne "" } {
    if { [string match */CLK $pin] } {
      return $pin
    }
    set pin [::balance_driver_input $pin]
  }
  return ""
}

# one buffer per early group
proc ::balance_round { groups_var target tolerance buffer {parasitics -placement} } {
  upvar $groups_var groups
  set inserted 0
  set early {}
  dict for {name entry} $groups {
    if { [::balance_mean $entry] < $target - $tolerance } {
      lappend early $name
    }
  }

  # buffers go in on placement estimates, since on global-route parasitics every insert_buffer
  # routes the design again
  if { $parasitics ne "-placement" } {
    estimate_parasitics -placement
  }
  foreach name $early {
    set entry [dict get $groups $name]
    set pin [lindex $entry 0]
    if { $pin eq "shared" } {
      set pin [lindex $entry 2 0]
      set loads [lindex $entry 2]
    } else {
      set loads [list $pin]
    }
    insert_buffer -buffer_cell $buffer -load_pins $loads \
      -buffer_name "${::balance_prefix}_${::balance_added}" -net_name "${::balance_prefix}_net_${::balance_added}"
    incr ::balance_added
    incr inserted
    # next buffer goes ahead
    dict set groups $name [lreplace $entry 0 0 [::balance_driver_input $pin]]
  }
  estimate_parasitics $parasitics
  return $inserted
}

# each tree cell gets the buffers that its earliest sink still lacks, less its ancestors'
# share, because balancing group by group alone took over a thousand buffers a round
proc ::balance_hierarchy { target buffer step bank_offset {rounding 0.0} } {
  set block [ord::get_db_block]
  set parent [dict create]
  set need [dict create]
  set order {}
  set queue [list [list [$block findNet clk] ""]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net above
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match ICG* $master] } {
        set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
        if { [$output getNet] eq "NULL" } {
          continue
        }
        dict set parent $inst $above
        lappend order $inst
        lappend queue [list [$output getNet] $inst]
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin eq "" || $above eq "" } {
        continue
      }
      set lack [expr { $target - [get_property $pin arrival_max_rise] }]
      if { [string match grid_bank* $master] } {
        set lack [expr { $lack - $bank_offset }]
      }
      # least lack carried upwards
      set up $above
      while { $up ne "" && (![dict exists $need $up] || [dict get $need $up] > $lack) } {
        dict set need $up $lack
        set up [dict get $parent $up]
      }
    }
  }

  set applied [dict create]
  set inserted 0
  foreach inst $order {
    set above [dict get $parent $inst]
    set given [expr { $above eq "" ? 0.0 : [dict get $applied $above] }]
    if { ![dict exists $need $inst] } {
      dict set applied $inst $given
      continue
    }
    set count [expr { int(floor(([dict get $need $inst] - $given) / $step + $rounding)) }]
    set input "[$inst getName]/[expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]"
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $input] \
        -buffer_name "${::balance_prefix}_${::balance_added}" -net_name "${::balance_prefix}_net_${::balance_added}"
      incr ::balance_added
      incr inserted
    }
    dict set applied $inst [expr { $given + max($count, 0) * $step }]
  }
  return $inserted
}

# every leaf group is delayed towards one arrival at SS, because the tree builder counts
# neither the delay below a clock gate nor the insertion delay behind a partition's clk pin
proc ::balance_clock_tree { {parasitics -placement} } {
  set percentile $::env(CLOCK_BALANCE_PERCENTILE)
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set rounds $::env(CLOCK_BALANCE_ROUNDS)
  set buffer $::env(CLOCK_BALANCE_BUFFER)
  set bank_offset [::balance_view_insertion $::env(FHTX_BANK_SLOW_LIB)]
  puts "clock_balance: the partition's view puts its registers $bank_offset ps behind its clk pin at SS"

  set groups [::balance_groups $bank_offset]
  set means [::balance_report $groups before]

  # target from the percentile
  set target [lindex $means [expr { int(($percentile / 100.0) * ([llength $means] - 1)) }]]
  puts [format "clock_balance: target %.1f ps, the %s th percentile of the groups' means" $target $percentile]

  # gated subtrees first, each gate judged by the mean of all its registers, since judged by
  # its latest group its clock came earlier than the registers that drive its enable
  set gates [dict create]
  dict for {name entry} $groups {
    set start [lindex $entry 0]
    if { $start eq "shared" } {
      set start [::balance_driver_input [lindex $entry 2 0]]
    }
    set gate [::balance_gate_of $start]
    if { $gate ne "" && ![string match u_bank* $name] } {
      set pins [lindex $entry 2]
      if { [dict exists $gates $gate] } {
        set pins [concat [lindex [dict get $gates $gate] 2] $pins]
      }
      dict set gates $gate [list $gate 0.0 $pins]
    }
  }

  set ::balance_added 0
  set ::balance_prefix [expr { $parasitics eq "-placement" ? "clkbal" : "clkbal_grt" }]
  if { $parasitics eq "-placement" } {
    set inserted [::balance_hierarchy $target $buffer $::env(CLOCK_BALANCE_STEP) $bank_offset]
    estimate_parasitics -placement
    puts "clock_balance: subtrees: $inserted buffers"
    ::balance_report $groups "subtrees balanced"
  }
  for { set round 1 } { $round <= $rounds } { incr round } {
    set inserted [::balance_round gates $target $tolerance $buffer $parasitics]
    puts "clock_balance: clock gates, round $round: $inserted buffers"
    if { $inserted == 0 } {
      break
    }
  }

  # leaf groups and partitions
  for { set round 1 } { $round <= $rounds } { incr round } {
    set inserted [::balance_round groups $target $tolerance $buffer $parasitics]
    puts "clock_balance: leaf groups, round $round: $inserted buffers"
    if { $inserted == 0 } {
      break
    }
  }

  puts "clock_balance: $::balance_added buffers added"
  ::balance_report $groups after
}

# the clock tree's buffers without the gates, since a dont_touch gate also stops the resizer
# buffering its enable (RSZ-3006)
proc ::clock_tree_cells { } {
  set cells {}
  set queue [list [[ord::get_db_block] findNet clk]]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match ICG* $master] } {
        if { [string match BUF* $master] } {
          lappend cells [get_cells [$inst getName]]
        }
        set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
        if { [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cells
}
