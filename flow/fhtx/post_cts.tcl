# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FHTX_SDC_PATH)

# scan_en is left free from here on, as in the partition, so that the chains' hold paths are
# repaired with the functional ones; it changes only at the shift rate, which the shift mode times
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -setup

# Hold repair is bounded by the buffers it may add, because its total stopped improving near
# -2.3 ns after about 10,000 iterations and 6,400 buffers, and it went on adding buffers that
# fixed nothing; -max_iterations did not stop it. Reaching the bound is an error (RSZ-0060),
# which would end the step, so it is reported and the misses are left to sign-off.
if { [catch { repair_timing_helper -hold -max_buffer_percent 8 } message] } {
  puts "post_cts: hold repair ended: $message"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
