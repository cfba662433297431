#!/usr/bin/env bash
# Continuous integration steps, each judged by its exit code; the last line
# counts them.
set -u
cd "$(dirname "$0")/.."
project=$PWD
build=${CI_BUILD:-$project/build/ci}
rm -rf "$build"
mkdir -p "$build"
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

# Background steps run beside the layout on cores of their own; each is
# judged when it is collected.
background() {
    local name=$1
    shift
    echo "ci: $name started"
    "$@" > "$build/$name.log" 2>&1 &
    eval "job_$name=$!"
}

collect() {
    local name=$1 job
    eval "job=\$job_$name"
    echo "ci: $name"
    if wait "$job"; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
    fi
    tail -12 "$build/$name.log"
}

# Under --only the verdict is SIGNOFF PARTIAL even where a check is only open,
# so a step of the sign-off command also needs each check's own PASS line.
signoff_only() {
    local config=$1 checks=$2 out=$3 output status check
    shift 3
    output=$(signoff run "$config" --only "$checks" -j 4 --out "$out" "$@" 2>&1)
    status=$?
    echo "$output"
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF PARTIAL ' <<< "$output" || return 1
    for check in ${checks//,/ }; do
        grep -q "^PASS  *$check " <<< "$output" || return 1
    done
}

# FUNCTION
relative=${build#"$project"/}
background signoff_function signoff run signoff/cqi_engine.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out "$build/signoff_function"

step model python3 model/check_model.py

# EQUIVALENCE
# The synthesized netlist against the RTL, then that proof on a copy with one
# fault, which takes about a quarter of an hour, beside the layout.
step synth make synth BUILD="$build"
equivalence() {
    make equiv BUILD="$build" && make equiv-selftest BUILD="$build"
}
background equivalence equivalence

# LAYOUT
# The last setup margin comes from the timing ECO, and the last wires from
# it or from routing, so the gate reads the final layout: its stage report
# and the router's check of its database.
step final make final BUILD="$build"
step final_gate make final-gate BUILD="$build"
step final_gate_selftest make final-gate-selftest BUILD="$build"
step early signoff run signoff/cqi_engine.toml --early "$build/place/3_place.def" -j 4 \
    --out "$build/signoff_early"
step spares make spare-check BUILD="$build"

# The sign-off command's proof of the final netlist against the synthesized one.
background signoff_equiv signoff_only signoff/cqi_engine.toml equiv "$build/signoff_equiv" -D build="$relative"

# METAL-ONLY ECO REHEARSAL
# The rehearsal's change is written from this build, since the cell names
# change with every synthesis, and goes on a copy of it through routing. The
# sign-off command then holds the copy's base layers to this build's final
# DEF and proves its final netlist against the synthesized one.
rehearsal=$build/rehearsal
change=$build/checks/rehearsal_change.txt
step rehearsal_change make rehearsal-change BUILD="$build" CHANGE="$change"
step rehearsal make metal-eco BASE="$build" BUILD="$rehearsal" CHANGE="$change"
step rehearsal_gate make final-gate BUILD="$rehearsal" GATE_TIMING=
step rehearsal_frozen_equiv signoff_only signoff/cqi_engine_rehearsal.toml frozen,equiv "$build/signoff_rehearsal" \
    -D build="$relative/rehearsal"
step rehearsal_spares make spare-check BUILD="$rehearsal" SPARE_CHANGES="$rehearsal/metal_eco/change_record.txt"

collect signoff_equiv
collect equivalence
collect signoff_function

echo "$passed passed, $pending pending, $failed failed"
[ "$failed" -eq 0 ]
