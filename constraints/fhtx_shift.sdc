# times in ps, capacitances in fF

# core clock at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock at the scan shift rate
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is left free, so that shift, capture and the clock gates' test enable are timed at the test rate

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival clk]
set fabric_at [at_mean_arrival hclk]

# scan at 40% of the period, chain 39 on hclk
set core_scan_in [delete_from_list [get_ports {scan_en scan_in[*]}] [get_ports {scan_in[39]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[39]}]]
set_input_delay {*}$core_at -max 4000 $core_scan_in
set_input_delay {*}$core_at -min 0 $core_scan_in
set_output_delay {*}$core_at -max 4000 $core_scan_out
set_output_delay {*}$core_at -min 0 $core_scan_out
set_input_delay {*}$fabric_at -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$fabric_at -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric_at -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric_at -min 0 [get_ports {scan_out[39]}]

# functional ports of the core clock
set core_in [get_ports {gw_valid gw_slot[*] gw_data[*] tx0_tready tx1_tready desc_valid desc_data[*] sym_strobe sym_time[*]}]
set core_out [get_ports {gw_ready tx0_tdata[*] tx0_tkeep[*] tx0_tlast tx0_tvalid tx1_tdata[*] tx1_tkeep[*] tx1_tlast tx1_tvalid desc_ready}]
set_input_delay {*}$core_at -max 4000 $core_in
set_input_delay {*}$core_at -min 0 $core_in
set_output_delay {*}$core_at -max 4000 $core_out
set_output_delay {*}$core_at -min 0 $core_out

# functional ports of the fabric clock
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_at -max 4000 $ahb_in
set_input_delay {*}$fabric_at -min 0 $ahb_in
set_output_delay {*}$fabric_at -max 4000 $ahb_out
set_output_delay {*}$fabric_at -min 0 $ahb_out

# rst_n and hresetn are asserted asynchronously and released through u_core_reset and u_fabric_reset.
# Each assertion is bounded by one shift period and has no hold check.
# The crossings check holds both ports to the reset scheme.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clk and hclk meet only in ahb_regs, through sync_2ff and registers that the handshake holds still,
# so one shift period bounds every crossing and no hold check applies.
# The crossings check proves the synchronizers and the held registers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
