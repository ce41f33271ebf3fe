kind = "block"
kit = "asap7"
# twice the top's own logic as first synthesized at full size, about 54,000 cells without
# buffers and ties; the first estimate of 18,000 left out the lane buffers' and the section
# store's flip-flops
cells = 108000

[limits]
# the top's share of the 3% static drop; each partition takes the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: scan shift first, so that the functional periods do not bind it
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.075, 0.075]

# scan ports, in both modes, as a share of their clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# grid write, west edge; the ready output takes the interface's budget too
[[timing.port]]
name = ["gw_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# links to the MAC, notch edges
[[timing.port]]
name = ["tx0_*", "tx1_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# section descriptors, south edge
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

# symbol strobe and time, south edge
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# AHB-Lite on the fabric clock, south edge
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# one symbol of 2,184 PRBs at 12-bit mantissas
[[goal]]
figure = "bench_symbol_cycles"
max = 1400

# read latency from request issue to the lane register, without contention
[[goal]]
figure = "bench_read_latency_max"
max = 10

# the same latency for every bank
[[goal]]
figure = "read_latency_spread"
value = "bench_read_latency_max - bench_read_latency_min"
max = 0

# the outline: an L at 1.4:1 with its northeast notch 40% of the width and 45% of the height,
# whose arm beneath the notch holds a row of partitions at 53% utilization (107.09 x 183.69 um,
# 6 um from the edge) and an 80 um spine: 686.6 x 490.4 um at most
[[goal]]
figure = "die_area_um2"
max = 337000
