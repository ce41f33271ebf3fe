# The top's global-route step, in place of the flow's own. After its main route the flow's step
# routes incrementally around power recovery and antenna repair; with overflow left, that stopped
# with GRT-0116, and with the overflow allowed there too it lost the routes (EST-0005), each time
# after 17 minutes (run 9). Neither repair has work here: timing repair after global routing is
# off, and the kit has no antenna rules.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/fhtx/pre_global_route.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The tree was balanced on placement estimates, which missed the extracted arrivals of run 11's
# leaf groups by 137 ps on average with a scatter (standard deviation) of 48 ps; the global
# route's parasitics missed them by 36 ps with a scatter of 18 ps. With FHTX_GRT_BALANCE = 1 the
# groups are balanced again here, on the routes' parasitics, ahead of timing and hold repair. In
# run 13 that balance was lost again once the delay cells went in and the design was routed again
# (runs/fhtx-route-13.rst), so it is off in the committed configuration.
source flow/fhtx/clock_balance.tcl
if { $::env(FHTX_GRT_BALANCE) } {
  unset_case_analysis [get_ports scan_en]
  ::balance_clock_tree -global_routing
  report_clock_skew
  # The balancing buffers stand unlegalized where insert_buffer put them, and the router's
  # incremental updates for them stopped repair_design with a segmentation fault in addDirtyNet
  # (run 13's first attempt), so the design is legalized and routed again in full first.
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balanced.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  ::balance_report [::balance_groups [::balance_view_insertion $::env(FHTX_BANK_SLOW_LIB)]] "balanced, routed again"
  report_worst_slack -max
  report_worst_slack -min
}

# Repair on the routes' parasitics. Run 9 went on without it and kept unbuffered detours of up to
# 541 ps, so slew and setup are repaired here and the hold delay cells topped up, as in the flow's
# own step: each repair ahead of an incremental route around detailed placement. Placed inside
# the incremental route instead, repair_design and repair_timing in run 11 had done no more than
# 5,000 nets and 10 moves in ten minutes.
if { $::env(FHTX_GRT_REPAIR) } {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  estimate_parasitics -global_routing
  unset_dont_use [get_lib_cells */HB*]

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

  # The router knows nothing of the nets that the delay cells brought in on placement estimates,
  # and detailed placement inside an incremental route stopped with a segmentation fault in
  # addDirtyNet (run 11), so the design is legalized, saved and routed again in full.
  write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
}

# legalization, the second full route and the stage's reports and files; a restart point of its
# own, see global_route_resume.tcl
source flow/fhtx/global_route_final.tcl
