#!/bin/sh
# deliberate test bug: every RVT cell of a finished level's DEF made SLVT
# Usage: tests/faults/all_slvt.sh build/agu_top/final.def
set -e
def=$1

# The new file replaces the old one, so that a copy sharing its data with
# the real build is never written through.
sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$def" > "$def.new"
grep -q '_ASAP7_75t_SL ' "$def.new"
mv -f "$def.new" "$def"
