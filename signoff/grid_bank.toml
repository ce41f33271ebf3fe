include = "signoff/grid_bank.limits.toml"
design = "designs/grid_bank.json"

[files]
synth = "build/grid_bank/results/asap7/grid_bank/base/1_2_yosys.v"
odb = "build/grid_bank/results/asap7/grid_bank/base/6_final.odb"
gds = "build/grid_bank/results/asap7/grid_bank/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/grid_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grid_bank_shift.sdc"]

# the top keeps two thirds of the period on every crossing, the partition the rest, and no input
# changes earlier than the top's fastest launch
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.6]

# scan shift, 40% of the shift period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]

# the top's bus buffers drive and load every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to their scan twins after synthesis, and the chains are stitched during placement"

[[allow]]
what = "constant_output"
names = ["rt_data[4]", "rt_data[5]", "rt_data[6]", "rt_data[7]"]
reason = "byte 0 of a compressed PRB is udCompParam, whose upper four bits are reserved and always zero (the plan, Block floating-point compression)"

# the top's gather masks rt_data and rt_lane with rt_valid, so only a bench at the partition's
# own ports sees the return register while it is idle
[[extra_bench]]
top = "grid_bank_tb"
files = ["tb/grid_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle_return"]
