# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(GRID_BANK_SDC)

# The flow leaves scan_en free from here on (every later step reads 4_cts.sdc), so that the chains'
# hold paths are repaired with the functional ones. It changes only at the 100 MHz shift rate, which
# the shift mode times at sign-off, so its setup paths are not timed at the functional rate.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $::env(DESIGN_DIR)/sram_clock.tcl
detailed_placement
estimate_parasitics -placement

# The kit's delay cells go with the *xp* cells that DONT_USE_CELLS bars. Freed for hold repair here,
# they halve the cells that it adds, most of them on scan links and write-data inputs.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
