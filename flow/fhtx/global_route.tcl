source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 2_floorplan.sdc
source $::env(FASTROUTE_TCL)

# three extra iterations, since each takes minutes and a few show the overflow
global_route -allow_congestion -verbose -congestion_iterations 3 \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
