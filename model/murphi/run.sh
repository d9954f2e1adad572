#!/bin/sh
# Murphi model checks, by name or all

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
mkdir -p "$out"
out=$(cd "$out" && pwd)

if ! command -v rumur > /dev/null; then
    echo "rumur not found (apt-get install rumur)"
    exit 1
fi

passed=0
failed=0
only="$*"
ran=

# check NAME MODEL THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text that the failing run must report.
check() {
    name=$1 model=$2 threads=$3 expect=$4
    shift 4
    case " $only " in
        "  " | *" $name "*) ran="$ran $name" ;;
        *) return ;;
    esac

    source=$out/$name.m
    cp "$here/$model.m" "$source"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: " "$source"; then
            echo "$name: no constant $constant in $model.m"
            failed=$((failed + 1))
            return
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    done

    deadlock=stuck
    [ "$model" = tracker ] && deadlock=off

    if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
            --colour off --output "$out/$name.c" "$source" ||
       ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "$name: build failed"
        failed=$((failed + 1))
        return
    fi

    start=$(date +%s)
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
    steps=$(grep -c '^Rule .* fired\.$' "$out/$name.log")

    if [ $status -eq 124 ]; then
        verdict="FAIL, past five minutes"
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
            verdict=pass
        else
            verdict="FAIL, $(grep -m 1 -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
        fi
    elif [ $status -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
        verdict="counterexample as expected, $steps steps"
    else
        verdict="FAIL, expected: $expect"
    fi

    printf '%-22s %10s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
    case $verdict in
        FAIL*) failed=$((failed + 1)) ;;
        *) passed=$((passed + 1)) ;;
    esac
}

# design
check ring ring 4 pass
check tracker tracker 4 pass

# settings that the design also tolerates
check ring_shallow ring 4 pass QUEUE_DEPTH=1
check ring_unbanded_five ring 4 pass UNBANDED=1 REQUEST_ROWS=5 MAX_USES=24
check tracker_capture tracker 4 pass BIT_AT_CAPTURE=1

# variants that must fail, on one thread so that the traces repeat
check ring_address ring 1 'record merged into a slot that is not waiting' \
    PAIR_BY_ADDRESS=1
check ring_tall_band ring 1 'deadlock' \
    BAND=4 QUEUE_DEPTH=1 REQUEST_ROWS=4 MAX_USES=20
check ring_unbanded ring 1 'deadlock' \
    UNBANDED=1 REQUEST_ROWS=6 MAX_USES=28
check ring_sender_fetches ring 1 'line tracked by two slices' \
    SENDER_FETCHES=1
check tracker_stale tracker 1 'sector read before any write\|stale sector' \
    BIT_AT_CAPTURE=1 READ_WHILE_WRITTEN=1
check tracker_lost_return tracker 1 'liveness property "stream completes" violated' \
    STALE_ENTRY_WRITE=1
check tracker_union_mask tracker 1 'use reads a sector it does not own' \
    UNION_MASK=1
check tracker_merge_room tracker 1 'read queue overflow' \
    MERGE_WAITS_FOR_ROOM=0
check tracker_port tracker 1 'sector read twice' \
    MERGE_BESIDE_LOOKUP=1 READ_QUEUE=7

for name in $only; do
    case " $ran " in
        *" $name "*) ;;
        *) echo "$name: no such check"; failed=$((failed + 1)) ;;
    esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
