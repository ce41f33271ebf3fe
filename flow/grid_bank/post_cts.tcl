# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(GRID_BANK_SDC)

# scan_en is left free from here on so that the chains' hold paths are repaired too, and its
# setup is timed only in the shift mode at sign-off
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $::env(DESIGN_DIR)/sram_clock.tcl
detailed_placement
estimate_parasitics -placement

# the kit's delay cells are freed for hold repair, which then adds half as many cells
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
