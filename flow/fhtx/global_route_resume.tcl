source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repaired.odb 4_cts.sdc

# settings of global_route_step.tcl
source flow/fhtx/pre_global_route.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source flow/fhtx/clock_balance.tcl

pin_access
source flow/fhtx/global_route_final.tcl
