kind = "block"
kit = "asap7"
# twice one partition's logic as first synthesized with RE_PER_CYCLE at 12, about 13,000
# cells; the first estimate of 20,000 was high
cells = 26000

[limits]
# the partition's share of the 3% static drop; the top takes the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 5 mW per SRAM at one access per cycle, taken for every access rate
macro_mw.fakeram_256x128 = 5.0

# port budgets follow the top's timing plan and stay in the implementation's configuration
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
