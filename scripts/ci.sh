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

# RELEASE 1.1 SOURCES: the line event's cases patch against its patched generator
step eco_cases make -s check-eco-cases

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

# RELEASE 2.3: the cases patch against its patched generator, the new runs and the fabric reset's unit testbench,
# each passing on release 2.3's RTL and failing on release 2.2's at its recorded fault
step fix_cases make -s check-fix-cases
step fix_runs make -s check-fix-runs
step unit_fix make -s check-unit-fix

# RELEASE 2.4: the model, the cases patch against its patched generator, release 2.3's new runs, lock, design and
# bench of the status order, the read order testbench on both RTLs, and the top's early check on the base's lane
step order_model make -s check-order-model
step order_cases make -s check-order-cases
step order_runs make -s check-order-runs
step signoff_order bash -c "make -s order-design && \
    signoff run signoff/delphos_tmo_1g1_order.toml --only lock,design,bench -j 8 --out build/signoff/ci_order"
step unit_order make -s check-unit-order
step early_top_order make synth-top-order early-top-order

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
