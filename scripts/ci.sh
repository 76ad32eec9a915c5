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

# RELEASE 1.1: the patched copy, its cases, and lock, design and bench of its configuration
step eco_cases make -s check-eco-cases
step signoff_eco bash -c "make -s build/delphos_tmo_line_event/design.json && \
    signoff run signoff/delphos_tmo_line_event.toml --only lock,design,bench -j 8 --out build/signoff/ci_eco"

# UNIT TESTBENCHES: the lane's and the line event's, where the top-level runs cannot reach
step unit make -s check-unit

# RELEASE 2.0: lock, design and bench of the 1.1 GHz grade, with the testbench at 908 ps
step signoff_grade bash -c "make -s grade-design && \
    signoff run signoff/delphos_tmo_1g1.toml --only lock,design,bench -j 8 --out build/signoff/ci_grade"

# LANE THROUGH GLOBAL PLACEMENT, ITS CHECKS AND EQUIVALENCE
step place_lane make place-lane
step floorplan_lane make check-floorplan
step equivalence_lane make equivalence-lane
step early_lane make early-lane

# TOP SYNTHESIS AND ITS EARLY CHECK
step early_top make synth-top early-top

# RELEASE 2.0: the grade's lane through global placement with the same checks, and its top's early check
step place_lane_1g1 make place-lane-1g1
step floorplan_lane_1g1 make check-floorplan-1g1
step equivalence_lane_1g1 make equivalence-lane-1g1
step early_lane_1g1 make early-lane-1g1
step early_top_1g1 make synth-top-1g1 early-top-1g1

# RELEASE 2.1: lock, design and bench of the ECO-ready base, the proof of its RTL against release 1.1, its
# lane through routing with the floorplan and spare checks, and the revision check's bad case
step signoff_base bash -c "make -s base-design && \
    signoff run signoff/delphos_tmo_1g1_spare.toml --only lock,design,bench -j 8 --out build/signoff/ci_base"
step revision_rtl make -s check-revision-rtl
step route_lane_spare make route-lane-spare views-lane-spare
step floorplan_lane_spare make check-floorplan-spare
step spares_lane make -s check-spares-lane
step revision_bad make -s check-revision-bad

# RELEASE 2.2: lock, design and bench of the curve hold, the comparison with release 2.1 cycle by cycle while the
# bit is never set, the directed case of the base's window, and the bad cases of the edit list on the base's lane
step signoff_hold bash -c "make -s hold-design && \
    signoff run signoff/delphos_tmo_1g1_hold.toml --only lock,design,bench -j 8 --out build/signoff/ci_hold"
step hold_compare make -s check-hold-compare check-hold-compare-bad
step base_window make -s check-base-window check-base-window-bad check-hold-window
step metal_eco_bad make -s check-metal-eco-bad

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
