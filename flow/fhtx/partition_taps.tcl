# each partition's clk pin moves up the tree until it leads the top's latest group by the
# partition's own insertion delay, because at the leaves the whole top was delayed to match it
proc ::partition_taps { } {
  set bank_offset [::balance_view_insertion $::env(FHTX_BANK_SLOW_LIB)]
  set reach [ord::microns_to_dbu $::env(FHTX_TAP_REACH)]
  set groups [::balance_groups $bank_offset]
  set latest 0.0
  dict for {name entry} $groups {
    if { ![string match u_bank* $name] } {
      set latest [expr { max($latest, [::balance_mean $entry]) }]
    }
  }
  set target [expr { $latest - $bank_offset }]
  puts [format "partition_taps: latest top group %.1f ps, partition pins wanted by %.1f ps" $latest $target]

  set block [ord::get_db_block]
  foreach pin [get_pins u_bank*/clk] {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set before [get_property $pin arrival_max_rise]
    set first [$iterm getNet]
    set moves 0
    while { [get_property $pin arrival_max_rise] > $target } {
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set upper [[$driver findITerm A] getNet]
      set source ""
      foreach other [$upper getITerms] {
        if { [$other isOutputSignal] } {
          set source [$other getInst]
        }
      }
      if { $source eq "" || ![string match BUF* [[$source getMaster] getName]] } {
        break
      }
      lassign [$source getLocation] sx sy
      # the wire from a tap is not buffered, so it stays within FHTX_TAP_REACH
      if { abs($sx - $x) + abs($sy - $y) > $reach } {
        break
      }
      $iterm disconnect
      $iterm connect $upper
      estimate_parasitics -placement
      if { [get_property $pin arrival_max_rise] < $target - 25 } {
        # one step too far
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        break
      }
      incr moves
    }
    # unloaded old branch buffers
    set removed 0
    if { $moves > 0 } {
      set net $first
      while { [llength [$net getITerms]] == 1 } {
        set driver [[lindex [$net getITerms] 0] getInst]
        if { ![string match BUF* [[$driver getMaster] getName]] } {
          break
        }
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upper
      }
      estimate_parasitics -placement
    }
    puts [format "partition_taps: %s from %.1f to %.1f ps, %d levels up, %d buffers removed" $name $before \
      [get_property $pin arrival_max_rise] $moves $removed]
  }
}
