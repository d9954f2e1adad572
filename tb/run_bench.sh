#!/usr/bin/env bash
# Build the testbench with Verilator and run it once per plusargs entry.
# Usage: tb/run_bench.sh [-n] [test ...]   (-n reuses the last build)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/tb
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=0.909

mapfile -t runs < <(grep -v '^#' tb/bench_runs.txt | grep .)

rebuild=1
if [ "${1:-}" = "-n" ]; then
  rebuild=0
  shift
fi

# build
if [ $rebuild -eq 1 ]; then
  mkdir -p "$build"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module agu_tb --build-jobs 4 -Mdir "$build/obj" -o agu_tb \
      rtl/*.sv sim/fakeram7_64x256.sv "$cell_models" tb/agu_tb.sv > "$build/build.log" 2>&1; then
    tail -40 "$build/build.log"
    echo "BUILD FAILED (log in $build/build.log)"
    exit 1
  fi
  printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
fi

# runs
failed=0
total=0
for plusargs in "${runs[@]}"; do
  test=${plusargs#+test=}
  test=${test%% *}
  if [ $# -gt 0 ] && [[ ! " $* " =~ " $test " ]]; then
    continue
  fi
  name=$(echo "${plusargs#+}" | sed 's/ +/,/g')
  log="$build/$test.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/agu_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator closes with its own report, whose lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %6.1f s  %-28s %s\n' "$verdict" "$seconds" "$name" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $verdict = FAIL ]; then
    grep -m 4 "BENCH FAIL" "$log" | sed 's/^/       /'
  fi
done
printf 'total %.1f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
