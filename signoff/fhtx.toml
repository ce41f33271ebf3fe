include = ["signoff/fhtx.limits.toml", "signoff/fhtx_power.toml"]
design = "design.json"
# the top holds about seven times the partition's cells, so every tool gets four times the time
patience = 4

[files]
synth = "build/fhtx/results/asap7/fhtx/base/1_2_yosys.v"
odb = "build/fhtx/results/asap7/fhtx/base/6_final.odb"
gds = "build/fhtx/results/asap7/fhtx/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "grid_bank"
lef = "build/grid_bank/views/grid_bank.lef"
gds = "build/grid_bank/results/asap7/grid_bank/base/6_final.gds"
lib = { slow = "build/grid_bank/views/grid_bank_slow.lib", typical = "build/grid_bank/views/grid_bank_typical.lib", fast = "build/grid_bank/views/grid_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fhtx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhtx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to their scan twins after synthesis, and the chains are stitched during placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "the fabric reset is asserted asynchronously and released through u_fabric_reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the core reset reaches only u_core_reset, through the OR with scan_en that holds its clear released while scan_en is 1"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["shift"]
reason = "in shift the fabric reset reaches only u_fabric_reset, through the OR with scan_en that holds its clear released while scan_en is 1"

[[crossing]]
scheme = "static"
from = ["u_bank*.rt_data[4]", "u_bank*.rt_data[5]", "u_bank*.rt_data[6]", "u_bank*.rt_data[7]"]
reason = "rt_data[7:4] carry udCompParam's reserved bits, which each partition ties to 0 (constant outputs at its own level), so its view gives them no clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.core_ready", "u_regs.core_shown"]
reason = "the handshake's request and acknowledge flags, the core's ready state and the fabric side's view of it each pass a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_index", "u_regs.request_write", "u_regs.request_data", "u_regs.read_back"]
reason = "the handshake holds the address, write data and read-back value still until the other side has seen its synchronized flag"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "the test enable is 0 in functional operation; it changes only while both clocks run at the test rate, where the shift mode times it"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the AHB-Lite slave takes single 32-bit transfers, so it decodes haddr[11:2] only, and it treats sequential and non-sequential transfers alike, so it reads htrans[1] only (Interface, AHB-Lite port)"
