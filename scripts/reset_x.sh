#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
out=${RESET_X_OUT:-build/reset_x}
rtl=${RESET_X_RTL:-.}
mkdir -p "$out"

# the kit's RVT latch-based ICG model, renamed to the LVT cell that the RTL uses
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' "$cells" > "$out/cells.v"

files=$(python3 -c "import json; print(' '.join('$rtl/' + f for f in json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$out/sim" -s reset_x_tb $files tb/fakeram_256x128.sv "$out/cells.v" tb/reset_x_tb.sv
vvp -n "$out/sim" | tee "$out/log"
grep -q '^RESET_X PASS' "$out/log"
