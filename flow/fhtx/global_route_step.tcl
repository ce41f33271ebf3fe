source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/fhtx/broadcast.tcl
::broadcast_build
detailed_placement
check_placement -verbose
source flow/fhtx/pre_global_route.tcl

# This step replaces the flow's own, whose incremental routes around power recovery and antenna
# repair stopped with GRT-0116 on the overflow, and lost the routes (EST-0005) with the overflow
# allowed, 17 minutes in each time (run 9). Neither repair has work here, since timing repair
# after global routing is off and the kit has no antenna rules.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# FHTX_GRT_BALANCE = 1 balances the tree again on the routes' parasitics, which missed run 11's
# extracted leaf arrivals by 36 ps on average (standard deviation 18 ps) against 137 ps (48 ps) for
# placement estimates. It is off because run 13 lost that balance once the delay cells went in and
# the design was routed again.
source flow/fhtx/clock_balance.tcl
if { $::env(FHTX_GRT_BALANCE) } {
  unset_case_analysis [get_ports scan_en]
  ::balance_clock_tree -global_routing
  report_clock_skew

  # The design is legalized and routed again in full, because the router's incremental updates
  # for the unlegalized balancing buffers stopped repair_design with a segmentation fault in
  # addDirtyNet (run 13's first attempt).
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balanced.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  ::balance_report [::balance_groups [::balance_view_insertion $::env(FHTX_BANK_SLOW_LIB)]] "balanced, routed again"
  report_worst_slack -max
  report_worst_slack -min
}

# Slew, setup and hold are repaired on the routes' parasitics, because run 9 went without and kept
# unbuffered detours of up to 541 ps. The repairs stay outside the incremental route, inside which
# run 11's repair_design and repair_timing did no more than 5,000 nets and 10 moves in ten minutes.
if { $::env(FHTX_GRT_REPAIR) } {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  estimate_parasitics -global_routing
  unset_dont_use [get_lib_cells */HB*]

  # The clock's buffers are kept out of the repairs: run 16c's setup repair swapped clock buffers and
  # gates to SLVT, and 171 leaf groups came out over 40 ps earlier, up to 108 ps.
  set clock_cells [::clock_tree_cells]
  set_dont_touch $clock_cells
  puts "global_route_step: [llength $clock_cells] clock tree buffers kept out of the repairs"
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing

  # bounded: in run 11 the worst path (a partition's rt_valid into lane_valid) stayed at -144 ps
  # from the 200th move on, and total slack stopped improving by the 800th
  repair_timing_helper -setup -max_iterations $::env(FHTX_GRT_REPAIR_MOVES)
  source flow/fhtx/hold_fix.tcl
  ::hold_fix holdfix_grt -global_routing
  unset_dont_touch $clock_cells

  # The design is saved here and legalized and routed again in full, because the router knows
  # nothing of the delay cells' nets and detailed placement inside an incremental route stopped
  # with a segmentation fault in addDirtyNet (run 11).
  write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
}

# second route and the stage's files
source flow/fhtx/global_route_final.tcl
