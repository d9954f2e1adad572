#!/usr/bin/env bash
# Unknown values at agu_top's ports after reset, on the RTL in Poppy's four
# states.  RESETS names the file that drives the resets, and XCHECK_RTL the
# RTL files if not rtl/.
# Usage: tools/poppy_xcheck.sh RESETS LOG
set -u

resets=$1
log=$2
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$(dirname "$log")"
start=$(date +%s)
# shellcheck disable=SC2046
poppy sim --top xcheck_tb --timescale 1ns/1ps --threads 2 --build-threads 4 --seed 1 \
  $(sort -u <(ls ${XCHECK_RTL:-rtl/*.sv})) sim/fakeram7_64x256.sv "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tests/xcheck/xcheck_tb.sv "$resets" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E 'STATUS|unknown in|samples of' "$log"
if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q 'XCHECK FAIL' "$log"; then
  echo "xcheck with $resets: pass in $seconds s"
  exit 0
fi
grep -m 8 -E ' is [01]*[xz]|XCHECK FAIL|rror' "$log"
echo "xcheck with $resets: FAIL (exit $status) in $seconds s; log in $log"
exit 1
