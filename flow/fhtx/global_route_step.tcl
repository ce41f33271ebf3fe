source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
# the flow's global route step, which this one replaces, sets the dont-use list
set_dont_use $::env(DONT_USE_CELLS)
source flow/fhtx/broadcast.tcl
::broadcast_build
detailed_placement
check_placement -verbose
source flow/fhtx/pre_global_route.tcl

# the flow's own step stopped with GRT-0116 or lost the routes (EST-0005) in repairs that have
# no work here, so this step replaces it
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# optional second balance
source flow/fhtx/clock_balance.tcl
if { $::env(FHTX_GRT_BALANCE) } {
  unset_case_analysis [get_ports scan_en]
  ::balance_clock_tree -global_routing
  report_clock_skew

  # legalized and routed again in full, since incremental updates for the new buffers crashed
  # repair_design in addDirtyNet
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balanced.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  ::balance_report [::balance_groups [::balance_view_insertion $::env(FHTX_BANK_SLOW_LIB)]] "balanced, routed again"
  report_worst_slack -max
  report_worst_slack -min
}

# repairs outside the incremental route, inside which they barely moved. They judge the nets
# that they create or change on placement estimates, and every other net on the global route's
# parasitics, read back from SPEF: with the global route as the source, the resizer routes each
# changed net at once by an incremental route, which stops on a net for which it finds no path
# (GRT-0183), as on a repeater that repair_design put beside the notch's west edge. The SPEF's
# cap lines leave out the wire capacitance at the pins, which its net totals hold, so each net's
# shortfall is put back on its pins before it is read
if { $::env(FHTX_GRT_REPAIR) } {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set spef $::env(RESULTS_DIR)/5_1_grt_estimate
  estimate_parasitics -global_routing -spef_file $spef.spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    puts [exec python3 scripts/spef_pin_caps.py ${spef}_$corner.spef ${spef}_${corner}_pins.spef]
    read_spef -corner $corner ${spef}_${corner}_pins.spef
  }
  report_worst_slack -max
  report_worst_slack -min

  # the clock tree is kept out of the repairs, since setup repair swapped its cells to SLVT and
  # pulled many leaf groups early
  set clock_cells [::clock_tree_cells]
  set_dont_touch $clock_cells
  puts "global_route_step: [llength $clock_cells] clock tree buffers kept out of the repairs"
  repair_design_helper
  detailed_placement

  # bounded, since the worst path stopped improving after a few hundred moves
  repair_timing_helper -setup -max_iterations $::env(FHTX_GRT_REPAIR_MOVES)

  # ::hold_fix estimates every net again after each round, which would drop the global route's
  # parasitics; insert_buffer estimates the delay cells' own nets, so those estimates are left
  # out here
  source flow/fhtx/hold_fix.tcl
  rename ::estimate_parasitics ::global_route_step_estimate_parasitics
  proc ::estimate_parasitics { args } {}
  ::hold_fix holdfix_grt -global_routing
  rename ::estimate_parasitics {}
  rename ::global_route_step_estimate_parasitics ::estimate_parasitics
  unset_dont_touch $clock_cells
  report_worst_slack -max
  report_worst_slack -min

  # saved, then legalized and routed again in full in a session of its own
  # (global_route_resume.tcl), because in this one its layers cost about 75 ps more setup
  write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
  exit
}

# second route
source flow/fhtx/global_route_final.tcl
