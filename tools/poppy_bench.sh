#!/usr/bin/env bash
# Run every bench run of tb/bench_runs.txt in Poppy, with the file list tb/agu_tb.f.
# Usage: tools/poppy_bench.sh [test ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

logs=build/tb/poppy
mkdir -p "$logs"
mapfile -t runs < <(grep -v '^#' tb/bench_runs.txt | grep .)

failed=0
for plusargs in "${runs[@]}"; do
  test=${plusargs#+test=}
  test=${test%% *}
  if [ $# -gt 0 ] && [[ ! " $* " =~ " $test " ]]; then
    continue
  fi
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$logs/$test.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f tb/agu_tb.f --top agu_tb --timescale 1ns/1ps --threads 2 --build-threads 2 --seed "${seed:-1}" \
    $plusargs +period_ns=0.909 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %6.1f s  %-28s %s\n' "$verdict" "$seconds" "$plusargs" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
[ $failed -eq 0 ]
