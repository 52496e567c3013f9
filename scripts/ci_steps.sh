#!/usr/bin/env bash
# CI sequence: the model's self-test and workload, the own DRC deck on drawn
# layouts, the closure ECO's spacing check on a drawn case, sign-off groups
# that need no layout (coverage among them), the four-state run with test_clk
# stopped, the partition to global placement, early sign-off at both levels
# and the floorplan check.
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    mkdir -p build/ci
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

step model-selftest python3 model/nse_model.py selftest
sustained_unchanged() {
    # the committed workload must be what the model generates now
    rm -rf build/ci/sustained
    python3 model/nse_model.py sustained --out build/ci/sustained &&
        diff -r build/ci/sustained tests/cases/sustained
}

step model-sustained sustained_unchanged
step own-deck-test tests/decks/run.sh
step eco-near-test tests/eco/run.sh
step top-function signoff run signoff/kenitra_nse.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function
step top-xcheck-stopped make xcheck-rtl-stopped XCHECK_BUILD=build/ci/xcheck
step lane-function signoff run signoff/nse_lane.toml -j "$threads" --only lock,design --out build/ci/signoff_lane_function
step lane-gpl make lane-gpl NUM_CORES="$threads"
step lane-floorplan-check make lane-check-gpl
step lane-stitch make lane-stitch
step lane-early signoff run signoff/nse_lane.toml -j "$threads" --early build/nse_lane/5_1_gpl.odb --out build/ci/signoff_lane_early
step top-synth make top-synth NUM_CORES="$threads"
step top-floorplan-check make top-check
step top-early signoff run signoff/kenitra_nse.toml -j "$threads" --early build/kenitra_nse/1_synth.v --out build/ci/signoff_top_early

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
