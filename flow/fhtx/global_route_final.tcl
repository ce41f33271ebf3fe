if { $::env(FHTX_GRT_REPAIR) } {
  # FIRM cells are released to the legalizer, since setup repair may grow a fixed lane register
  # into its neighbour (DPL-0033)
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "FIRM" } {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "global_route_final: $released FIRM cells released to the legalizer"

  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_worst_slack -max
}

report_worst_slack -min
report_tns
::balance_report [::balance_groups [::balance_view_insertion $::env(FHTX_BANK_SLOW_LIB)]] "final global route"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
