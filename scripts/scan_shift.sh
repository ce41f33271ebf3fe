#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/grid_bank/results/asap7/grid_bank/base/6_final.v}
design=$(grep -q '^module fhtx\b' "$netlist" && echo fhtx || echo grid_bank)
report=${2:-build/$design/reports/asap7/$design/base/scan_chains.rpt}
partition=${SCAN_SHIFT_PARTITION:-build/grid_bank/results/asap7/grid_bank/base/6_final.v}
partition_report=${SCAN_SHIFT_PARTITION_REPORT:-build/grid_bank/reports/asap7/grid_bank/base/scan_chains.rpt}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
mkdir -p "$out"

# LVT and SLVT models are renamed RVT copies without the ifnone paths that Icarus can't read,
# and register outputs get 50 ps so that a flop on a deeper clock branch keeps its neighbour's
# old value
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$models"/asap7sc7p5t_*.v "$models/empty.v"
done | awk '
  /^primitive/ { skipping = ($2 in seen); seen[$2] = 1 }
  /^[ \t]*ifnone/ { next }
  { if (!skipping) print }
  /^endprimitive/ { skipping = 0 }
' | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' > "$out/cells.v"

# chain lengths from reports
length_of() {
  local length
  length=$(awk -v chain="$2" '$1 == chain { print $3 }' "$1")
  if [[ ! $length =~ ^[0-9]+$ ]]; then
    echo "scan_shift: no length for chain $2 in $1" >&2
    return 1
  fi
  echo "$length"
}
check_total() {
  local flops total
  flops=$(grep -cE '^\s*SDFH' "$1" || true)
  total=$(awk '{ total += $3 } END { print total + 0 }' "$2")
  if ((flops != total)); then
    echo "scan_shift: $1 holds $flops scan flops, but $2 chains $total" >&2
    return 1
  fi
}

# top and partition chain lengths
lengths=""
if [[ $design == fhtx ]]; then
  chains=40
  sources=("$netlist" "$partition")
  check_total "$netlist" "$report"
  check_total "$partition" "$partition_report"
  for ((chain = 0; chain < chains; chain++)); do
    if ((chain < 32)); then
      lengths="$lengths +length$chain=$(length_of "$partition_report" $((chain % 4)))"
    else
      lengths="$lengths +length$chain=$(length_of "$report" $chain)"
    fi
  done
  define=-DFHTX
else
  chains=4
  sources=("$netlist")
  define=
  check_total "$netlist" "$report"
  for ((chain = 0; chain < chains; chain++)); do
    lengths="$lengths +length$chain=$(length_of "$report" $chain)"
  done
fi

# pattern length and hold
pattern="${SCAN_SHIFT_EXTRA:+ +extra=$SCAN_SHIFT_EXTRA}${SCAN_SHIFT_HOLD:+ +hold=$SCAN_SHIFT_HOLD}"

iverilog -g2012 $define -o "$out/sim" -s scan_shift_tb "${sources[@]}" tb/fakeram_256x128.sv "$out/cells.v" \
  scripts/scan_shift_tb.sv
vvp -n "$out/sim" $lengths $pattern | tee "$out/log"
grep -q "^$chains passed, 0 failed" "$out/log"
