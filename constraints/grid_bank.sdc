# times in ps, capacitances in fF

# clock
create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it takes twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drive and load at every port. The top drives each input from a buffer beside the pin, whose
# transition must stay within 60 ps; the partition's views carry that limit on every input pin
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_max_transition 60 [all_inputs -no_clocks]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]

# the top takes 600 ps of every crossing, because each port is registered beside its pin.
# No input changes earlier than 30 ps after the clock, the clock-to-output of the top's fastest
# scan flop and a port buffer at FF
set top_share 600
set top_earliest 30

# read requests
set request [get_ports {rd_valid rd_row[*] rd_width[*] rd_lane}]
set_input_delay {*}$clock_at -max $top_share $request
set_input_delay {*}$clock_at -min $top_earliest $request

# write broadcast and credit
set write [get_ports {wr_valid wr_row[*] wr_data[*]}]
set_input_delay {*}$clock_at -max $top_share $write
set_input_delay {*}$clock_at -min $top_earliest $write
set_output_delay {*}$clock_at -max $top_share [get_ports wr_credit]
set_output_delay {*}$clock_at -min 0 [get_ports wr_credit]

# read return
set return [get_ports {rt_valid rt_lane rt_data[*]}]
set_output_delay {*}$clock_at -max $top_share $return
set_output_delay {*}$clock_at -min 0 $return

# reset and test
set control [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$clock_at -max $top_share $control
set_input_delay {*}$clock_at -min $top_earliest $control
set_output_delay {*}$clock_at -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$clock_at -min 0 [get_ports {scan_out[*]}]

# scan_en is 0 throughout functional operation; it changes only while both clocks run at the
# 100 MHz test rate, and the shift mode, which leaves it free, times those changes
set_case_analysis 0 [get_ports scan_en]
