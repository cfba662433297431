#!/usr/bin/env bash
# Continuous integration steps, each judged by its exit code; the last line
# counts them.
set -u
cd "$(dirname "$0")/.."
project=$PWD
build=${CI_BUILD:-$project/build/ci}
rm -rf "$build"
mkdir -p "$build"
results=$build/results/asap7/cqi_engine/base
passed=0
pending=0
failed=0

step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@" > "$build/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
        tail -40 "$build/$name.log"
    fi
}

# A step whose failure signoff/pending lists by its key is a listed miss: it
# still runs, and its log is shown, but it counts as pending.
listed_step() {
    local key=$1 name=$2
    shift 2
    echo "ci: $name"
    if "$@" > "$build/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    elif grep -q "^$key " signoff/pending; then
        pending=$((pending + 1))
        echo "ci: $name failed, listed in signoff/pending as $key"
        tail -20 "$build/$name.log"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
        tail -40 "$build/$name.log"
    fi
}

# FUNCTION
# The sign-off command's lock, design, bench, mutant and coverage checks run
# beside the layout, on four cores of their own.
signoff run signoff/cqi_engine.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out "$build/signoff_function" > "$build/signoff_function.log" 2>&1 &
function_job=$!

step model python3 model/check_model.py

# LAYOUT
# The last setup margin comes from the timing ECO, so the gate reads the
# final layout, and the router's markers from detailed routing.
step final make final BUILD="$build"
step final_gate python3 scripts/flow_gate.py --stage final --report "$build/final/timing.rpt" \
    --route-log "$build/logs/asap7/cqi_engine/base/5_2_route.log"
step early signoff run signoff/cqi_engine.toml --early "$build/place/3_place.def" -j 4 \
    --out "$build/signoff_early"
step equiv make equiv BUILD="$build" LAYOUT_DB="$results/6_final.odb"
step equiv_selftest make equiv-selftest BUILD="$build"

echo "ci: signoff_function"
if wait "$function_job"; then
    passed=$((passed + 1))
    echo "ci: signoff_function passed"
else
    failed=$((failed + 1))
    echo "ci: signoff_function FAILED"
fi
tail -12 "$build/signoff_function.log"

echo "$passed passed, $pending pending, $failed failed"
[ "$failed" -eq 0 ]
