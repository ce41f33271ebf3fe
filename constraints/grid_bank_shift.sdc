# times in ps, capacitances in fF

# clock at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

# scan_en is left free, so that shift, capture and the clock gates' test enable are timed at the test rate

# drive and load at every port. The top drives each input from a buffer beside the pin, whose
# transition must stay within 60 ps; the partition's views carry that limit on every input pin
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_max_transition 60 [all_inputs -no_clocks]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the partition's registers. No input changes earlier
# than 30 ps after the clock, as in the functional mode
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]

# scan chains, 40% of the period
set_input_delay {*}$clock_at -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clock_at -min 30 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clock_at -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$clock_at -min 0 [get_ports {scan_out[*]}]

# functional ports
set inputs [get_ports {rst_n rd_valid rd_row[*] rd_width[*] rd_lane wr_valid wr_row[*] wr_data[*]}]
set outputs [get_ports {wr_credit rt_valid rt_lane rt_data[*]}]
set_input_delay {*}$clock_at -max 4000 $inputs
set_input_delay {*}$clock_at -min 30 $inputs
set_output_delay {*}$clock_at -max 4000 $outputs
set_output_delay {*}$clock_at -min 0 $outputs
