#!/usr/bin/env bash
# Scan shift of placed netlists in Poppy, in four states from X, with the
# kit's cell models and no delays.
# Usage: tools/poppy_scan.sh BENCH CHAINS LOG NETLIST...
#   BENCH   scan_slice_tb or scan_top_tb
#   CHAINS  plusargs of the chains, from scripts/scan_chains.py
set -u

bench=$1
chains=$2
log=$3
shift 3
netlists=("$@")

# The kit models only the RVT cells.  The LVT cells act alike, so we give
# them the same models under their own names, in a folder of the build.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=${SIM_MODELS:-build/sim_models}
if [ ! -f "$models/done" ]; then
  mkdir -p "$models"
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$models/$(basename "$file" .v)_as_lvt.v"
  done
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/empty.v" > "$models/empty_as_lvt.v"
  touch "$models/done"
fi

mkdir -p "$(dirname "$log")"
start=$(date +%s)
poppy sim --top "$bench" --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --seed 1 \
  "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit/empty.v" "$models"/*.v sim/fakeram7_64x256.sv \
  tests/scan/scan_tb.sv "${netlists[@]}" -f "$chains" +seed=1 > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^chain [0-9]+: [0-9]+ flops' "$log"
if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$log" && ! grep -q 'SCAN FAIL' "$log"; then
  echo "scan shift $bench: pass in $seconds s"
  exit 0
fi
grep -m 8 -E '^chain [0-9]+: cycle|SCAN FAIL|rror' "$log"
echo "scan shift $bench: FAIL (exit $status) in $seconds s; log in $log"
exit 1
