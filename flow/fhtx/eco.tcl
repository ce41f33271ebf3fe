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

# The repairs judge a net that they create or change on placement estimates, and every other
# net on the extraction that is read over them. Without estimates (EST-0027) a new net had no
# wire, and run 24b's first repair_design left a BUFx2 on a 54 fF wire that cost 240 ps once routed.
estimate_parasitics -placement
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

# A last round on the whole route's own extraction swaps threshold flavours only, since the
# flavours of a cell share one layout and the wires stay valid. It runs in a session of its own
# that has no estimates, so that every net keeps its extracted parasitics, and this session takes
# its swaps by swapMaster.
proc ::eco_vt { odb spef } {
  set swaps $::env(RESULTS_DIR)/5_3_eco_vt.txt
  file delete $swaps
  exec env ECO_VT_ODB=$odb ECO_VT_SPEF=$spef ECO_VT_SWAPS=$swaps $::env(OPENROAD_EXE) -no_init \
    -threads $::env(NUM_CORES) -exit flow/fhtx/eco_vt.tcl >@ stdout 2>@ stderr
  set block [ord::get_db_block]
  set count 0
  set f [open $swaps]
  foreach line [split [read $f] \n] {
    if { [llength $line] == 0 } {
      continue
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne $old } {
      error "eco_vt: $name is not a $old here"
    }
    set master [[ord::get_db] findMaster $new]
    if { $master eq "NULL" } {
      error "eco_vt: no master $new"
    }
    $inst swapMaster $master
    incr count
  }
  close $f
  puts "eco_vt: $count flavour swaps taken"
}

# the flow's fill step sets no dont-use list, and without it the first repair_design took
# HB1xp67 as the repeater for 107 of its 146 buffers (run 24: -467 ps behind one on a 56 fF wire)
set_dont_use $::env(DONT_USE_CELLS)

# repairs, with the clock tree left alone
source flow/fhtx/clock_balance.tcl

# Every wire is routed again from a new global route, because routing only the changed nets
# among the kept wires left 205 violations where the whole route had left 70, and stopped twice
# on DRT-1231 (run 21). The repairs run outside an incremental global route, which stopped them
# with estimates on (GRT-0703).
if { !$::env(FHTX_ECO_ROUTE_ALL) } {
  global_route -start_incremental
} else {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}

# The tree was balanced on estimates before the route, and its groups' mean arrivals at SS
# spread from 744 to 942 ps on run 24b's extraction (the partitions' pins over 119 ps), so it is
# balanced again on the extraction, the latest sink of each subtree delayed to within half a step
# of the target.
if { $::env(FHTX_ECO_CLOCK_BALANCE) } {
  set bank_offset [::balance_view_insertion $::env(FHTX_BANK_SLOW_LIB)]
  set groups [::balance_groups $bank_offset]
  set means [::balance_report $groups "extracted"]
  set target [lindex $means \
    [expr { int(($::env(FHTX_ECO_BALANCE_PERCENTILE) / 100.0) * ([llength $means] - 1)) }]]
  set ::balance_added 0
  set ::balance_prefix clkbal_eco
  set inserted [::balance_hierarchy $target $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_STEP) \
    $bank_offset 0.5]
  puts [format "eco: clock tree balanced to %.1f ps with %d buffers" $target $inserted]
}

set clock_cells [::clock_tree_cells]
set_dont_touch $clock_cells
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(FHTX_ECO_SETUP_MARGIN) -max_iterations $::env(FHTX_ECO_MOVES)
# delay cells for hold only: repair_design took HB1xp67 as a repeater on a 33 fF wire (run 21)
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(FHTX_ECO_HOLD_MARGIN) -max_iterations $::env(FHTX_ECO_MOVES)

# The hold repair buffers the wires behind its own delay cells with HB1xp67 as well, and on
# run 23 two of them on desc_data[14] took 450 ps of setup, so the delay cells are barred
# again and the wires and setup are repaired once more, keeping the delay cells in place
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(FHTX_ECO_SETUP_MARGIN) -skip_buffer_removal -max_iterations $::env(FHTX_ECO_MOVES)

# the second setup pass took hold from -3.5 to -17.0 ps (run 24c's first start), so hold is
# repaired once more
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(FHTX_ECO_HOLD_MARGIN) -max_iterations $::env(FHTX_ECO_MOVES)
set_dont_use [get_lib_cells */HB*]
report_worst_slack -max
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
  puts "eco: [llength [::eco_changed $before]] cells new or changed, $destroyed wires destroyed"
  source $::env(FASTROUTE_TCL)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(FHTX_ECO_GLOBAL_ROUTE_ARGS)
  set eco_iterations $::env(FHTX_ECO_ROUTE_ALL_ITERATIONS)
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
  if { $::env(FHTX_ECO_VT) } {
    # a failed round leaves the routed design as it is, and says so in the stage's log
    if { [catch { ::eco_vt $::env(RESULTS_DIR)/5_3_eco_routed.odb \
                    $::env(RESULTS_DIR)/5_3_eco_after.spef } message] } {
      puts "eco_vt: ROUND FAILED, no swaps taken after this point: $message"
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
  }
}
