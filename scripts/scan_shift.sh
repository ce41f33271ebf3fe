#!/bin/bash
# scan shift through every chain of the partition's netlist, in Icarus with the kit's cell models
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/grid_bank/results/asap7/grid_bank/base/6_final.v}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
chains=4
mkdir -p "$out"

# The kit models only its RVT cells, so the netlist's LVT and SLVT cells are run-time copies of them.
# Each UDP is kept once, and the ifnone paths go, which Icarus can't read. Every register output gets
# 50 ps, because with zero delays a flop behind a deeper branch of the clock tree would take its
# neighbour's new value.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$models"/asap7sc7p5t_*.v "$models/empty.v"
done | awk '
  /^primitive/ { skipping = ($2 in seen); seen[$2] = 1 }
  /^[ \t]*ifnone/ { next }
  { if (!skipping) print }
  /^endprimitive/ { skipping = 0 }
' | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' > "$out/cells.v"

# balanced chains, the first ones a flop longer where the count does not divide
flops=$(grep -cE '^\s*SDFH' "$netlist")
lengths=""
for ((chain = 0; chain < chains; chain++)); do
  lengths="$lengths +length$chain=$((flops / chains + (chain < flops % chains ? 1 : 0)))"
done

iverilog -g2012 -o "$out/sim" -s scan_shift_tb "$netlist" tb/fakeram_256x128.sv "$out/cells.v" scripts/scan_shift_tb.sv
vvp -n "$out/sim" $lengths | tee "$out/log"
grep -q "^$chains passed, 0 failed" "$out/log"
