# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FHTX_SDC_PATH)

# scan_en is left free from here on, as in the partition, so that the chains' hold paths are
# repaired with the functional ones; it changes only at the shift rate, which the shift mode times
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement

# the tree builder leaves the registers below clock gates, the free ones and the partitions'
# registers up to 156 ps apart at SS (run 8); each group is delayed towards a common arrival
source flow/fhtx/clock_balance.tcl
::balance_clock_tree
report_clock_skew

unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -setup

# a restart point for the hold stage below
write_db $::env(RESULTS_DIR)/4_1_cts_setup.odb

# Hold: the flow's repair fixed about 25 endpoints a minute here and would have needed hours for
# the 16,180 endpoints that the balanced tree left (run 9a), most of them scan links and inputs
# held at 0 ps against a tree of 780 ps, so delay cells go in by rounds, see hold_fix.tcl
# With FHTX_CTS_HOLD_FIX = 0 hold waits for the global-route step, where the tree is balanced again
# on the routes' parasitics; delay cells put in here against placement estimates would answer
# arrivals that the routes change (run 11: leaf groups 137 ps later on average once extracted)
if { $::env(FHTX_CTS_HOLD_FIX) } {
  source flow/fhtx/hold_fix.tcl
  ::hold_fix
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
