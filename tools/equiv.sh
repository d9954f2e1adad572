#!/usr/bin/env bash
# eqcheck of a layout's netlist against the RTL in functional mode
# Usage: tools/equiv.sh LEVEL_DIR TOP NETLIST NAME
set -u

level_dir=$1
top=$2
netlist=$3
name=$4
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the level's real folder with the inputs one folder below,
# beside the stages that synthesis left.
root=$(pwd)
work=$(realpath "$level_dir")
out=$work/$name
rm -rf "$out"
mkdir -p "$out"
if [ ! -d "$work/stages" ]; then
  echo "equiv: no synthesis stages in $work/stages"
  exit 5
fi

# Reference
lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
remove_options=()
for port in $EQUIV_SCAN_OUTPUTS; do
  remove_options+=(--remove-port "$port")
done
# shellcheck disable=SC2086
if ! gatesyn ref --top "$top" "${lib_options[@]}" "${remove_options[@]}" \
    -o "$out/ref.v" --findings "$out/findings.txt" $EQUIV_RTL > "$out/ref.log" 2>&1; then
  tail -20 "$out/ref.log"
  echo "equiv: the reference was not written"
  exit 5
fi

# An x in the RTL (a pmux default, say) is a don't-care that synthesis may
# have used; the findings tell whether there is one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/findings.txt"; then
  golden_x=dont_care
fi

# Candidate without the scan outputs
# shellcheck disable=SC2086
python3 "$root/scripts/remove_ports.py" "$netlist" "$out/net.v" $EQUIV_SCAN_OUTPUTS || exit 5

# Job
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
clocks=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done)
control_rule=on
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  control_rule=off
fi
sed -e "s|@NAME@|$name|g" -e "s|@TOP@|$top|g" -e "s|@LIBS@|${libs%, }|" \
  -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CLOCKS@|${clocks%, }|" -e "s|@CONTROL_RULE@|$control_rule|" \
  -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$root/tools/equiv_job.yaml" > "$out/job.yaml"

# Proof
start=$(date +%s)
(cd "$work" && eqcheck --config "$name/job.yaml") > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h "Verdict:" "$out/run.log" | tail -1 | sed 's/.*Verdict: //')
echo "equiv $top ($name): exit $status in $seconds s on $threads threads, golden_x $golden_x"
echo "  ${verdict:-no verdict; see $out/run.log}" | cut -c1-300
echo "$status $seconds" > "$out/status.txt"
exit $status
