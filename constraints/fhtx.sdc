# times in ps, capacitances in fF

# core clock
create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty 75 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival clk]
set fabric_at [at_mean_arrival hclk]

# grid write, west edge
set_input_delay {*}$core_at -max 360 [get_ports {gw_valid gw_slot[*] gw_data[*]}]
set_input_delay {*}$core_at -min 0 [get_ports {gw_valid gw_slot[*] gw_data[*]}]
set_output_delay {*}$core_at -max 360 [get_ports gw_ready]
set_output_delay {*}$core_at -min 0 [get_ports gw_ready]

# links to the MAC, notch edges
set links [get_ports {tx0_tdata[*] tx0_tkeep[*] tx0_tlast tx0_tvalid tx1_tdata[*] tx1_tkeep[*] tx1_tlast tx1_tvalid}]
set_input_delay {*}$core_at -max 320 [get_ports {tx0_tready tx1_tready}]
set_input_delay {*}$core_at -min 0 [get_ports {tx0_tready tx1_tready}]
set_output_delay {*}$core_at -max 320 $links
set_output_delay {*}$core_at -min 0 $links

# section descriptors, south edge
set_input_delay {*}$core_at -max 490 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_at -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_at -max 490 [get_ports desc_ready]
set_output_delay {*}$core_at -min 0 [get_ports desc_ready]

# symbol timing, south edge
set_input_delay {*}$core_at -max 450 [get_ports {sym_strobe sym_time[*]}]
set_input_delay {*}$core_at -min 0 [get_ports {sym_strobe sym_time[*]}]

# AHB-Lite, south edge
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_at -max 1125 $ahb_in
set_input_delay {*}$fabric_at -min 0 $ahb_in
set_output_delay {*}$fabric_at -max 1125 $ahb_out
set_output_delay {*}$fabric_at -min 0 $ahb_out

# scan at 40% of the period, chain 39 on hclk
set core_scan_in [delete_from_list [get_ports {scan_en scan_in[*]}] [get_ports {scan_in[39]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[39]}]]
set_input_delay {*}$core_at -max 361.7 $core_scan_in
set_input_delay {*}$core_at -min 0 $core_scan_in
set_output_delay {*}$core_at -max 361.7 $core_scan_out
set_output_delay {*}$core_at -min 0 $core_scan_out
set_input_delay {*}$fabric_at -max 1000 [get_ports {scan_in[39]}]
set_input_delay {*}$fabric_at -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric_at -max 1000 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric_at -min 0 [get_ports {scan_out[39]}]

# rst_n and hresetn are asserted asynchronously and released through u_core_reset and u_fabric_reset.
# Each assertion is bounded by one period of its own clock and has no hold check.
# The crossings check holds both ports to the reset scheme.
set_max_delay 904.2 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clk and hclk meet only in ahb_regs. The handshake flags pass sync_2ff, and the address, data and
# read-back registers stay still while the other side samples them, so one core period bounds every
# crossing and no hold check applies. The crossings check proves the synchronizers and the held
# registers, and the AHB runs of the top testbench cover the handshake.
# After a core reset the core waits for core_shown to fall before it takes a request. A request
# raised at least one hclk period before that fall is seen first as long as the request's path is
# at most one hclk period less one clk period longer than core_shown's. The bound below leaves
# 2,500 - 904.2 - 904.2 = 691.6 ps of that margin at 400 MHz, and more at a slower hclk.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan_en is 0 throughout functional operation; it changes only while both clocks run at the
# 100 MHz test rate, and the shift mode, which leaves it free, times those changes
set_case_analysis 0 [get_ports scan_en]
