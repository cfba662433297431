#!/usr/bin/env bash
# Arguments: the make command with the sign-off build folder set, that folder,
# the folder as the sign-off configuration names it, then options for the
# sign-off command.
set -u
make_command=$1
build=$2
build_name=$3
shift 3
logs=$build/signoff_checks
mkdir -p "$logs"
names=()
results=()
figures=()

# A check passes on exit 0 with its pass line in the log; anything else,
# a missing log or line included, is a failure.
record() {
    names+=("$1")
    results+=("$2")
    figures+=("$3")
    printf '%-22s %-4s  %s\n' "$1" "$2" "$3"
}

judge() {
    local name=$1 status=$2 marker=$3 figure=$4
    local log=$logs/$name.log
    if [ "$status" -eq 0 ] && grep -q "$marker" "$log"; then
        record "$name" PASS "$figure"
    else
        [ -n "$figure" ] || figure=$(grep -v '^\s*$' "$log" | tail -n 1)
        record "$name" FAIL "exit $status: ${figure:-no output} (see $log)"
    fi
}

run() {
    local name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
}

# BUILD
run build $make_command handoff
judge build $? "" "$(ls "$build"/handoff/cqi_engine.gds "$build"/handoff/cqi_engine.lef \
    "$build"/handoff/cqi_engine_ss.lib "$build"/handoff/cqi_engine_ff.lib 2>/dev/null | wc -l) of 4 views written"

# SIGN-OFF COMMAND
# Only SIGNOFF PASS counts: an open item is still a failure of the run.
run signoff signoff run signoff/cqi_engine.toml -D build="$build_name" --out "$build/signoff" "$@"
status=$?
verdict=$(grep -o 'SIGNOFF [A-Z]*' "$logs/signoff.log" | tail -n 1)
judge signoff "$status" "^SIGNOFF PASS" "${verdict:-no verdict}"

# CLOCK NETWORK
# The tree by leg, level and gate, and its power on the workload's activity
# that the sign-off run annotated.
run clock_network $make_command clock-network NETWORK_ACTIVITY="$build/signoff/activity/activity.tcl" NETWORK_NAME="$build_name"
judge clock_network $? "clock network without the sinks' pins" \
    "$(python3 -c 'import json, sys; f = json.load(open(sys.argv[1])); print("insertion %s ps at SS, tree %s mW at TT" % (f["insertion_SS_ps"], f["clock_network_mW"]))' "$build/checks/clock_network.json" 2>/dev/null)"

# OWN CHECKS
run scan_shift $make_command final-scan-shift
judge scan_shift $? "^SCAN PASS" "$(grep -o 'SCAN [A-Z]*: .*' "$logs/scan_shift.log" | tail -n 1)"

# The runs are the RTL, the synthesized netlist (netlist1) and the final
# netlist (netlist2), each with its clock gate latches unknown and closed.
run four_state $make_command final-four-state
status=$?
runs=$(grep -c '^[a-z0-9]*, latches [a-z]*: pass' "$logs/four_state.log")
[ "$status" -ne 0 ] || [ "$runs" -eq 6 ] || status=1
judge four_state "$status" "^FOUR STATE PASS" "$runs of 6 runs pass (RTL, synthesized and final netlists)"

# The synthesized netlist against the RTL; then that proof on a copy with one
# fault, which has to fail.
run equiv $make_command equiv
judge equiv $? "^EQUIV PASS" "$(grep -c ': pass (Verdict: EQUIVALENT' "$logs/equiv.log") of 1 proof equivalent"
run equiv_selftest $make_command equiv-selftest
judge equiv_selftest $? "^EQUIV SELFTEST PASS" "$(grep -o '^proof on the faulty copy: .*' "$logs/equiv_selftest.log" | tail -n 1)"

run skew $make_command final-skew
status=$?
for corner in SS FF; do
    spread=$(awk -v corner=$corner '$2 == corner && $3 ~ /late|early/ { if ($8 > worst) worst = $8; limit = $9 } END { if (limit) printf "largest spread %.1f ps (limit %.1f)", worst, limit }' \
        "$build/checks/skew_$corner.txt" 2>/dev/null)
    grep -q "^SKEW PASS: .* at $corner" "$logs/skew.log" && corner_status=0 || corner_status=1
    cp "$logs/skew.log" "$logs/skew_$corner.log"
    judge "skew_$corner" "$corner_status" "^SKEW PASS" "$spread"
done

run slvt_share $make_command final-slvt
judge slvt_share $? "SLVT share" "$(grep -o 'SLVT share .*' "$logs/slvt_share.log" | tail -n 1)"

run l_utilization $make_command final-utilization
judge l_utilization $? "utilization over the L" "$(grep -o 'utilization over the L .*' "$logs/l_utilization.log" | tail -n 1)"

run floorplan $make_command final-floorplan
judge floorplan $? "^floorplan and scan targets met" "$(grep -o '^side .*' "$logs/floorplan.log" | tail -n 1)"

# SPARE CELLS
# Count, ties, scan and reach on the final DEF; then the same check on three
# copies with a planted fault each, which have to fail.
run spares $make_command spare-check
judge spares $? "^SPARE PASS" "$(grep -o '^SPARE [A-Z]*: .*' "$logs/spares.log" | tail -n 1)"
run spares_selftest $make_command spare-check-selftest
judge spares_selftest $? "^SPARE SELFTEST PASS" "$(grep -o '^SPARE SELFTEST [A-Z]*' "$logs/spares_selftest.log" | tail -n 1)"

# Standby leakage at TT, a report that no limit judges.
run leakage $make_command leakage
judge leakage $? "^spares " "$(awk '$1 == "cells" {cells = $2} $1 == "spares" {spares = $3} END {if (cells) printf "cells %s uW, of which spares %s uW", cells, spares}' "$build/checks/leakage.txt" 2>/dev/null)"

# HAND-OFF VIEWS
run views_lef $make_command check-views-lef
judge views_lef $? "^LEF PASS" "$(grep -o '^LEF [A-Z]*: .*' "$logs/views_lef.log" | tail -n 1)"

for corner in SS FF; do
    run "views_liberty_$corner" $make_command "check-views-$corner"
    judge "views_liberty_$corner" $? "^LIBERTY PASS" \
        "$(grep -o '^LIBERTY [A-Z]*: .*' "$logs/views_liberty_$corner.log" | tail -n 1)"
done

# SUMMARY
failed=0
for result in "${results[@]}"; do
    [ "$result" = PASS ] || failed=$((failed + 1))
done
echo "signoff: $((${#results[@]} - failed)) of ${#results[@]} checks pass, $failed fail (logs in $logs)"
[ "$failed" -eq 0 ]
