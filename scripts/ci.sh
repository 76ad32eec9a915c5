#!/bin/bash
# Runs every CI step, even after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -n 25 build/ci/$name.log | sed 's/^/      /'
    fi
}

# MODEL AND VECTORS
step model make -s check-model
step cases make -s check-cases

# FUNCTION: lock, design, bench and mutants at the top; the lane's own bench is the top's
step signoff_top signoff run signoff/delphos_tmo.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top
step signoff_lane signoff run signoff/tmo_lane.toml --only lock,design,bench -j 4 --out build/signoff/ci_lane

# LANE THROUGH GLOBAL PLACEMENT, ITS CHECKS AND EQUIVALENCE
step place_lane make place-lane
step floorplan_lane make check-floorplan
step equivalence_lane make equivalence-lane
step early_lane make early-lane

# TOP SYNTHESIS AND ITS EARLY CHECK
step early_top make synth-top early-top

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
