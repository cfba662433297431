#!/usr/bin/env bash
# Arguments: the make command with the sign-off build folder set, that folder,
# the folder as the sign-off configuration names it, then options for the
# sign-off command.
set -u
make_command=$1
build=$2
build_name=$3
shift 3
options=("$@")
logs=$build/signoff_checks
mkdir -p "$logs"
rm -f "$logs"/*.status
names=()
results=()
figures=()

# A check passes on exit 0 with its pass line in the log; anything else,
# a missing log or line included, is a failure.
record() {
    names+=("$1")
    results+=("$2")
    figures+=("$3")
    printf '%-26s %-4s  %s\n' "$1" "$2" "$3"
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

# A step of the background chain keeps its exit status beside its log, to be
# judged when the chain is collected.
kept() {
    local name=$1 status
    shift
    "$@" > "$logs/$name.log" 2>&1
    status=$?
    echo "$status" > "$logs/$name.status"
    return "$status"
}

judge_kept() {
    local name=$1 marker=$2 figure=$3
    if [ -f "$logs/$name.status" ]; then
        judge "$name" "$(cat "$logs/$name.status")" "$marker" "$figure"
    else
        record "$name" FAIL "not run, an earlier step of the rehearsal failed"
    fi
}

# BUILD
run build $make_command handoff
status=$?
views=$(ls "$build"/handoff/cqi_engine.gds "$build"/handoff/cqi_engine.lef \
    "$build"/handoff/cqi_engine_ss.lib "$build"/handoff/cqi_engine_ff.lib 2>/dev/null | wc -l)
[ "$status" -ne 0 ] || [ "$views" -eq 4 ] || status=1
judge build "$status" "" "$views of 4 views written"

# SIGN-OFF COMMAND
# Only SIGNOFF PASS counts: an open item is still a failure of the run.
run signoff signoff run signoff/cqi_engine.toml -D build="$build_name" --out "$build/signoff" "$@"
status=$?
verdict=$(grep -o 'SIGNOFF [A-Z]*' "$logs/signoff.log" | tail -n 1)
judge signoff "$status" "^SIGNOFF PASS" "${verdict:-no verdict}"

# METAL-ONLY ECO REHEARSAL
# The change is written from this base, since the cell names follow its
# synthesis, and goes on a copy of it in rehearsal/. Only one whole sign-off
# run may go at a time, so the rehearsal's starts after the base's and runs
# beside the own checks below on 4 threads; the chain is judged at the end.
rehearsal=$build/rehearsal
change=$build/checks/rehearsal_change.txt
changes=$rehearsal/metal_eco/change_record.txt
rehearsal_make="$make_command BUILD=$rehearsal"
rehearsal_chain() {
    kept rehearsal_change $make_command rehearsal-change CHANGE="$change" || return
    kept rehearsal_eco $make_command metal-eco BASE="$build" BUILD="$rehearsal" CHANGE="$change" || return
    kept rehearsal_signoff signoff run signoff/cqi_engine_rehearsal.toml -D build="$build_name/rehearsal" -j 4 \
        --out "$rehearsal/signoff" "${options[@]}"
    kept rehearsal_spares $rehearsal_make spare-check SPARE_CHANGES="$changes"
    kept rehearsal_masks $make_command mask-compare BASE="$build" BUILD="$rehearsal"
    kept rehearsal_masks_selftest $make_command mask-compare-selftest BASE="$build" BUILD="$rehearsal"
}
rehearsal_chain &
rehearsal_job=$!

# CLOCK NETWORK
# The tree by leg, level and gate, and its power on the workload's activity
# that the sign-off run annotated, held to the insertion and power targets.
run clock_network $make_command clock-network NETWORK_ACTIVITY="$build/signoff/activity/activity.tcl" NETWORK_NAME="$build_name"
judge clock_network $? "^CLOCK NETWORK PASS" \
    "$(python3 -c 'import json, sys; f = json.load(open(sys.argv[1])); print("insertion %s ps at SS, tree %s mW at TT" % (f["insertion_SS_ps"], f["clock_network_mW"]))' "$build/checks/clock_network.json" 2>/dev/null)"

# POWER REPORT
# Sign-off's workload power of this layout by unit, class, register group and
# memory, held to sign-off's figures, with the gating candidates.
run power_report $make_command power-report POWER_NAME="$(basename "$(dirname "$(readlink -f "$build")")")"
judge power_report $? "^power_report: every part, class and the total" \
    "$(grep -o '^power_report: .*' "$logs/power_report.log" | tail -n 1)"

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

# BASE FINGERPRINT
# The fingerprint of this base, which a later metal-only change is checked
# against, and the check on copies of the final DEF with a planted fault each.
run fingerprint $make_command base-fingerprint
judge fingerprint $? "^base fingerprint: " "$(grep -o '^base fingerprint: .*' "$logs/fingerprint.log" | tail -n 1)"
run fingerprint_selftest $make_command base-fingerprint-selftest
judge fingerprint_selftest $? "^BASE FINGERPRINT SELFTEST PASS" \
    "$(grep -o '^BASE FINGERPRINT SELFTEST [A-Z]*.*' "$logs/fingerprint_selftest.log" | tail -n 1)"

# LEF AGAINST RELEASE 1.3
# The hand-off LEF against release 1.3's, pin by pin.
run lef_release13 $make_command lef-compare
judge lef_release13 $? "^LEF COMPARE PASS" "$(grep -o '^LEF COMPARE [A-Z]*.*' "$logs/lef_release13.log" | tail -n 1)"
run lef_release13_selftest $make_command lef-compare-selftest
judge lef_release13_selftest $? "^LEF COMPARE SELFTEST PASS" \
    "$(grep -o '^LEF COMPARE SELFTEST [A-Z]*.*' "$logs/lef_release13_selftest.log" | tail -n 1)"

# REHEARSAL RESULTS
# The whole sign-off of the copy must pass with its frozen check judged, not
# left out, and the after-change spare check and the mask comparison must
# pass against this base.
wait "$rehearsal_job"
judge_kept rehearsal_change "^rehearsal change: " "$(grep -o '^rehearsal change: .*' "$logs/rehearsal_change.log" 2>/dev/null | tail -n 1)"
judge_kept rehearsal_eco "" "$(grep -o 'metal eco: [0-9]* edits.*' "$rehearsal/metal_eco/metal_eco.log" 2>/dev/null | tail -n 1)"
frozen=$(grep -o '^[A-Z/]*  *frozen .*' "$logs/rehearsal_signoff.log" 2>/dev/null | tail -n 1 | tr -s ' ')
verdict=$(grep -o 'SIGNOFF [A-Z]*' "$logs/rehearsal_signoff.log" 2>/dev/null | tail -n 1)
if [ -f "$logs/rehearsal_signoff.status" ] && ! grep -q '^PASS  *frozen ' "$logs/rehearsal_signoff.log"; then
    echo 1 > "$logs/rehearsal_signoff.status"
fi
judge_kept rehearsal_signoff "^SIGNOFF PASS" "${verdict:-no verdict}; ${frozen:-frozen not judged}"
judge_kept rehearsal_spares "^SPARE PASS" "$(grep -o '^SPARE [A-Z]*: [^;]*' "$logs/rehearsal_spares.log" 2>/dev/null | tail -n 1)"
judge_kept rehearsal_masks "^masks: " "$(grep -o '^masks: .*' "$logs/rehearsal_masks.log" 2>/dev/null | tail -n 1)"
judge_kept rehearsal_masks_selftest "^MASK COMPARE SELFTEST PASS" \
    "$(grep -o '^MASK COMPARE SELFTEST [A-Z]*.*' "$logs/rehearsal_masks_selftest.log" 2>/dev/null | tail -n 1)"

# SUMMARY
failed=0
for result in "${results[@]}"; do
    [ "$result" = PASS ] || failed=$((failed + 1))
done
echo "signoff: $((${#results[@]} - failed)) of ${#results[@]} checks pass, $failed fail (logs in $logs)"
[ "$failed" -eq 0 ]
