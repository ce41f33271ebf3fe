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

# repairs outside the incremental route, inside which they barely moved
if { $::env(FHTX_GRT_REPAIR) } {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  estimate_parasitics -global_routing

  # the clock tree is kept out of the repairs, since setup repair swapped its cells to SLVT and
  # pulled many leaf groups early
  set clock_cells [::clock_tree_cells]
  set_dont_touch $clock_cells
  puts "global_route_step: [llength $clock_cells] clock tree buffers kept out of the repairs"
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing

  # bounded, since the worst path stopped improving after a few hundred moves
  repair_timing_helper -setup -max_iterations $::env(FHTX_GRT_REPAIR_MOVES)
  source flow/fhtx/hold_fix.tcl
  ::hold_fix holdfix_grt -global_routing
  unset_dont_touch $clock_cells

  # saved, then legalized and routed again in full, since detailed placement inside an
  # incremental route crashed in addDirtyNet. The second route runs in a session of its own
  # (global_route_resume.tcl), because in this one its layers cost about 75 ps more setup.
  write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
  exit
}

# second route
source flow/fhtx/global_route_final.tcl
