#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
out=${AHB_RESET_OUT:-build/ahb_reset}
rtl=${AHB_RESET_RTL:-.}
mkdir -p "$out"
rm -f "$out"/job_*.log

# the kit's RVT latch-based ICG model, renamed to the LVT cell that the RTL uses
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' "$cells" > "$out/cells.v"

files=$(python3 -c "import json; print(' '.join('$rtl/' + f for f in json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$out/sim" -s ahb_reset_tb $files tb/fakeram_256x128.sv "$out/cells.v" tb/ahb_reset_tb.sv

# one job for each slice of a setting
read -r sweeps slices < <(vvp -n "$out/sim" | sed -n 's/^AHB_RESET JOBS //p')
jobs=$((sweeps * slices))
for ((j = 0; j < jobs; j++)); do
  echo "$((j / slices)) $((j % slices))"
done | xargs -P "$(nproc)" -L 1 sh -c 'vvp -n "$0/sim" +sweep=$1 +slice=$2 > "$0/job_$1_$2.log" 2>&1 || true' "$out"

cat "$out"/job_*.log > "$out/log"
grep '^ERROR\|^  \|: edges' "$out/log" || true

# totals for each setting
awk -F' [|] ' '/^COUNT / {
  name = substr($1, 7)
  if (!(name in accesses)) order[++n] = name
  split($2, v, " ")
  accesses[name] += v[1]; met[name] += v[2]; okay[name] += v[3]; error[name] += v[4]
  late[name] += v[5]; lost[name] += v[6]; stale[name] += v[7]; wrong[name] += v[8]
}
END {
  for (i = 1; i <= n; i++) {
    s = order[i]
    printf "%s: %d accesses, %d met the reset, %d OKAY, %d ERROR; %d writes carried out after the reset, %d OKAY writes not carried out, %d OKAY reads of old data, %d reads after the reset not at the default\n", s, accesses[s], met[s], okay[s], error[s], late[s], lost[s], stale[s], wrong[s]
  }
}' "$out/log" | tee "$out/summary"

passed=$(grep -c '^AHB_RESET PASS' "$out/log" || true)
if [ "$jobs" -gt 0 ] && [ "$passed" -eq "$jobs" ]; then
  echo "AHB_RESET PASS $jobs jobs"
else
  echo "AHB_RESET FAIL $passed of $jobs jobs passed"
  exit 1
fi
