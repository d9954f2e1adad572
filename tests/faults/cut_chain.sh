#!/bin/sh
# deliberate test bug: one stitch of the slice's scan chain cut in its flat
# netlist
# Usage: tests/faults/cut_chain.sh trace|shift
set -e
flat=build/agu_top/flat
old="-o $flat/agu_slice.v -o $flat/agu_top.v"

# trace: no chain figures are left, so the trace must read the cut netlist.
# shift: both levels are traced on the whole netlists first, and the
# check's -o on the netlists keeps make from tracing the cut one again.
case $1 in
  trace) rm -f build/scan/agu_slice.chains build/scan/agu_top.chains ;;
  shift) make --no-print-directory $old build/scan/agu_slice.chains build/scan/agu_top.chains ;;
  *) echo "cut_chain.sh: trace or shift" >&2; exit 2 ;;
esac

python3 scripts/scan_chains.py cut $flat/agu_slice.v agu_slice --out $flat/agu_slice.v.new
mv -f $flat/agu_slice.v.new $flat/agu_slice.v
