# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FHTX_SDC_PATH)

# scan_en is left free from here on so that the chains' hold paths are repaired too, and its
# setup is timed in the shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement

# partition taps and clock balance
source flow/fhtx/clock_balance.tcl
source flow/fhtx/partition_taps.tcl
::partition_taps
::balance_clock_tree
report_clock_skew

source flow/fhtx/scan_restitch.tcl
estimate_parasitics -placement

# clock tree left untouched
set clock_cells [::clock_tree_cells]
set_dont_touch $clock_cells
repair_timing_helper -setup

# restart point for hold repair
write_db $::env(RESULTS_DIR)/4_1_cts_setup.odb

# hold repair by rounds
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
