proc ::hold_fix_violators { margin } {
  # endpoints under the margin
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $margin]
  set violators {}
  foreach path_end $ends {
    lappend violators [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
  }
  return $violators
}

proc ::hold_fix_cell { deficit } {
  # smallest cell covering the deficit
  set chosen ""
  foreach {cell delay_ff delay_ss} $::env(HOLD_FIX_CELLS) {
    if { $chosen eq "" || $delay_ff >= $deficit } {
      set chosen [list $cell $delay_ff $delay_ss]
    }
  }
  return $chosen
}

# delay cells go in by rounds with one timing update each, since repair_timing -hold times the
# design again after every endpoint
proc ::hold_fix { {prefix holdfix} {parasitics -placement} } {
  set margin $::env(HOLD_SLACK_MARGIN)
  set rounds $::env(HOLD_FIX_ROUNDS)
  set guard $::env(HOLD_FIX_SETUP_GUARD)
  set added 0
  set skipped [dict create]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set violators [::hold_fix_violators $margin]
    set total 0.0
    foreach violator $violators {
      set total [expr { $total + min(0.0, [lindex $violator 1]) }]
    }
    puts [format "hold_fix: round %d: %d endpoints under %s ps, worst %.1f ps, total %.1f ps" \
      $round [llength $violators] $margin \
      [expr { [llength $violators] ? [lindex [lindex [lsort -real -index 1 $violators] 0] 1] : 0 }] $total]
    if { [llength $violators] == 0 } {
      break
    }

    # group by driving net
    set groups [dict create]
    foreach violator $violators {
      lassign $violator pin slack
      set name [get_full_name $pin]
      if { [get_property $pin direction] ne "input" } {
        # output ports via their buffer
        set input ""
        catch {
          foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
            if { [$iterm isOutputSignal] } {
              set input [get_pins -quiet [[$iterm getInst] getName]/A]
            }
          }
        }
        if { [llength $input] != 1 } {
          dict set skipped $name "output port without a buffer"
          continue
        }
        set pin $input
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend groups $net [list $pin $slack]
    }

    # cells chosen on current parasitics
    set planned {}
    dict for {net members} $groups {
      set worst [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
      lassign [::hold_fix_cell [expr { $margin - $worst }]] cell delay_ff delay_ss
      set loads {}
      foreach member $members {
        set pin [lindex $member 0]
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if { $setup ne "INF" && $setup < $delay_ss + $guard } {
          dict set skipped $name "setup slack $setup ps"
          continue
        }
        lappend loads $name
      }
      if { [llength $loads] } {
        lappend planned [list $cell $loads]
      }
    }

    # cells go in on placement estimates, since on global-route parasitics every insert_buffer
    # routes the design again
    if { $parasitics ne "-placement" } {
      estimate_parasitics -placement
    }
    set inserted 0
    foreach entry $planned {
      lassign $entry cell loads
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -buffer_name "${prefix}_${added}" -net_name "${prefix}_net_${added}"
      incr added
      incr inserted
    }
    estimate_parasitics $parasitics
    puts "hold_fix: round $round: $inserted delay cells"
    if { $inserted == 0 } {
      break
    }
  }
  puts "hold_fix: $added delay cells added, [dict size $skipped] endpoints left for setup or as outputs"
  set count 0
  dict for {name reason} $skipped {
    if { [incr count] > 40 } {
      break
    }
    puts "hold_fix: left $name: $reason"
  }
}
