set ::clock_tree_built 1
read_sdc $::env(FHTX_SDC_PATH)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# OpenRCX re-encodes the wires that it reads, and the detailed route then took every kept net
# as broken (run 21), so each extraction runs in a session of its own; the SPEF annotates one
# corner only, so it is read back for each
proc ::eco_parasitics { odb spef } {
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init \
    -threads $::env(NUM_CORES) -exit flow/fhtx/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

::eco_parasitics $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

proc ::eco_snapshot { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc ::eco_changed { before } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] ||
         [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] ||
         [lindex [dict get $before $name] 1] ne [$inst getLocation] } {
      lappend changed $inst
    }
  }
  return $changed
}

set before [::eco_snapshot]

# the flow's fill step sets no dont-use list, and without it the first repair_design took
# HB1xp67 as the repeater for 107 of its 146 buffers (run 24: -467 ps behind one on a 56 fF wire)
set_dont_use $::env(DONT_USE_CELLS)

# repairs, with the clock tree left alone
source flow/fhtx/clock_balance.tcl
set clock_cells [::clock_tree_cells]
set_dont_touch $clock_cells
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -max_iterations $::env(FHTX_ECO_MOVES)
# delay cells for hold only: repair_design took HB1xp67 as a repeater on a 33 fF wire (run 21)
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(FHTX_ECO_HOLD_MARGIN) -max_iterations $::env(FHTX_ECO_MOVES)

# The hold repair buffers the wires behind its own delay cells with HB1xp67 as well, and on
# run 23 two of them on desc_data[14] took 450 ps of setup, so the delay cells are barred
# again and the wires and setup are repaired once more, keeping the delay cells in place
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_iterations $::env(FHTX_ECO_MOVES)
report_worst_slack -min
unset_dont_touch $clock_cells

# only new and resized cells are legalized
set resized [dict create]
foreach inst [::eco_changed $before] {
  dict set resized [$inst getName] 1
}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

if { $::env(FHTX_ECO_ROUTE_ALL) } {
  # every wire is routed again from its guide, because routing only the changed nets among the
  # kept wires left 205 violations where the whole route had left 70, and stopped twice on
  # DRT-1231 (run 21)
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [llength [::eco_changed $before]] cells new or changed, $destroyed wires destroyed"
  global_route -end_incremental -allow_congestion
  set eco_iterations $::env(DETAILED_ROUTE_END_ITERATION)
} else {
  # the wires of every net on a changed cell are routed again
  set changed [::eco_changed $before]
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells new or changed, [dict size $nets] nets to route again"

  # a pin that a neighbour's old wire leaves without access stops the router (DRT-1231) and
  # leaves the session's database without wires, so fhtx.mk lists the pin and runs the stage
  # again, and the wires of every net on cells within 2 um of a listed pin are destroyed
  set blocked $::env(RESULTS_DIR)/5_3_eco_blocked.txt
  if { [file exists $blocked] } {
    set block [ord::get_db_block]
    set freed 0
    set f [open $blocked]
    set pins [read $f]
    close $f
    foreach token [split $pins " \n"] {
      set token [string trim $token "(){}.,:'\""]
      if { [string first / $token] < 0 } {
        continue
      }
      set inst [$block findInst [string range $token 0 [expr { [string last / $token] - 1 }]]]
      if { $inst eq "NULL" } {
        continue
      }
      set box [$inst getBBox]
      set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
      set x0 [expr { [$box xMin] - $margin }]
      set y0 [expr { [$box yMin] - $margin }]
      set x1 [expr { [$box xMax] + $margin }]
      set y1 [expr { [$box yMax] + $margin }]
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if { [$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1 } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
            incr freed
          }
        }
      }
    }
    puts "eco: $freed wires destroyed around pins that stopped the route before"
  }

  # nets that the detailed route left with violations are routed again from their guides
  set marked 0
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if { [file exists $drc_report] } {
    set f [open $drc_report]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $f]] {
      set net [[ord::get_db_block] findNet $name]
      if { $net eq "NULL" } {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr marked
      }
    }
    close $f
  }
  puts "eco: $marked nets with the detailed route's violations to route again"
  global_route -end_incremental -allow_congestion

  # the router takes every net that has a guide as unrouted, so only nets without wires keep
  # their guides
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      $net clearGuides
      incr kept
    }
  }
  puts "eco: $kept routed nets kept"
  set eco_iterations $::env(FHTX_ECO_ROUTE_ITERATIONS)
}

if { $::env(FHTX_ECO_ROUTE) } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -droute_end_iter $eco_iterations -verbose 1
  write_db $::env(RESULTS_DIR)/5_3_eco_routed.odb
  ::eco_parasitics $::env(RESULTS_DIR)/5_3_eco_routed.odb $::env(RESULTS_DIR)/5_3_eco_after.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
