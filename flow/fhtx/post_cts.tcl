# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FHTX_SDC_PATH)

# scan_en is left free from here on, as in the partition, so that the chains' hold paths are
# repaired with the functional ones. It changes only at the shift rate, which the shift mode times.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement

# Each leaf group is delayed towards a common arrival, because the tree builder leaves the
# registers below clock gates, the free ones and the partitions' up to 156 ps apart at SS (run 8).
source flow/fhtx/clock_balance.tcl
source flow/fhtx/partition_taps.tcl
::partition_taps
::balance_clock_tree
report_clock_skew

source flow/fhtx/scan_restitch.tcl
estimate_parasitics -placement

unset_dont_use [get_lib_cells */HB*]
# the balanced tree's buffers stay as they are, see global_route_step.tcl
set clock_cells [::clock_tree_cells]
set_dont_touch $clock_cells
repair_timing_helper -setup

# a restart point for the hold stage below
write_db $::env(RESULTS_DIR)/4_1_cts_setup.odb

# Hold is repaired by rounds of delay cells, because the flow's repair fixed about 25 endpoints a
# minute against the 16,180 that the balanced tree left (run 9a), most of them scan links and
# inputs held at 0 ps against a 780 ps tree. FHTX_CTS_HOLD_FIX = 0 leaves hold to the global-route
# step, since run 11's leaf groups arrived 137 ps later on average once extracted.
if { $::env(FHTX_CTS_HOLD_FIX) } {
  source flow/fhtx/hold_fix.tcl
  ::hold_fix
}
unset_dont_touch $clock_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
