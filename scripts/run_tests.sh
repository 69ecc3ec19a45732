#!/usr/bin/env bash
# Test suite of every landing: model, the GDS antenna check on drawn gates, sign-off function checks, placement flow of the head, early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${NUM_THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# A step writes its exit code and time to its own status file, so that two
# steps can run side by side and be reported one after the other
run_step() {
    local name="$1"
    shift
    local start=$SECONDS
    "$@" >"$out/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"$out/$name.status"
}

report_step() {
    local name="$1" code=1 seconds=0
    [ -f "$out/$name.status" ] && read -r code seconds <"$out/$name.status"
    if [ "$code" = 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($seconds s)"
    fi
    tail -n 25 "$out/$name.log"
}

step() {
    echo "=== $1"
    rm -f "$out/$1.status"
    run_step "$@"
    report_step "$1"
}

# signoff prints its verdict last; OPEN and PARTIAL exit 0, FAIL and ERROR do not
verdict() {
    signoff run "$@"
}

step model python3 -m pytest -q model/test_model.py
step antenna-check python3 scripts/antenna_gds.py --self-test --out "$out/antenna"
# Two lanes side by side, each with one thread fewer than NUM_THREADS. The
# top's function checks, whose mutants take longest, have a lane of their
# own. The other lane runs the head's function checks and then the flow
# steps, one make at a time, so that no two makes share the checkout. In the
# dry run of commit 3fe5ead the head's function checks took 620 s and the
# top's 824 s side by side, and the flow steps 480 s after them.
side=$((threads > 1 ? threads - 1 : 1))
lane_steps=(function-head flow-head early-head flow-top-synth early-top)
echo "=== function-top beside function-head and the flow steps"
rm -f "$out/function-top.status"
for name in "${lane_steps[@]}"; do
    rm -f "$out/$name.status"
done
run_step function-top verdict signoff/ssv_top.toml --only lock,design,bench,coverage,mutants -j "$side" --out "$out/signoff-top" &
top_lane=$!
(
    run_step function-head verdict signoff/ssv_head.toml --only lock,design,bench,coverage,mutants -j "$side" --out "$out/signoff-head"
    run_step flow-head make ci-head NUM_THREADS="$side"
    run_step early-head verdict signoff/ssv_head.toml --early build/head/place.odb --out "$out/early-head"
    run_step flow-top-synth make top-synth NUM_THREADS="$side"
    run_step early-top verdict signoff/ssv_top.toml --early build/top/synth.v --out "$out/early-top"
) &
head_lane=$!
wait "$top_lane" "$head_lane"
for name in function-head function-top flow-head early-head flow-top-synth early-top; do
    echo "=== $name"
    report_step "$name"
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
