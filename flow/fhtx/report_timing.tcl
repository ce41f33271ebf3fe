source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) 2_floorplan.sdc
estimate_parasitics -placement

# corners for setup and hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
