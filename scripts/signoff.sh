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
# The base from this commit to its hand-off views, then the CQI cap on it in
# metal only: the base is held to the fingerprint of release 1.2's base
# layers before the change goes on, and the change gets views of its own.
cap=$build/cap
cap_make="$make_command BUILD=$cap"
run build $make_command handoff
judge build $? "" "$(ls "$build"/handoff/cqi_engine.lef "$build"/results/asap7/cqi_engine/base/6_final.def 2>/dev/null | wc -l) of 2 base files written"
run cap_eco $make_command cap-eco
judge cap_eco $? "^base fingerprint: " "$(grep -o '^base fingerprint: .*' "$logs/cap_eco.log" | tail -n 1); $(grep -o 'metal eco: [0-9]* edits.*' "$cap/metal_eco/metal_eco.log" 2>/dev/null)"
run fingerprint_selftest $make_command base-fingerprint-selftest
judge fingerprint_selftest $? "^BASE FINGERPRINT SELFTEST PASS" "$(grep -o '^BASE FINGERPRINT SELFTEST [A-Z]*.*' "$logs/fingerprint_selftest.log" | tail -n 1)"

# SIGN-OFF COMMAND
# The change's configuration, with the base's final DEF as the frozen start.
# Only SIGNOFF PASS counts: an open item is still a failure of the run.
run signoff signoff run signoff/cqi_engine_cap.toml -D change="$build_name/cap" --out "$cap/signoff" "$@"
status=$?
verdict=$(grep -o 'SIGNOFF [A-Z]*' "$logs/signoff.log" | tail -n 1)
judge signoff "$status" "^SIGNOFF PASS" "${verdict:-no verdict}"

# CLOCK NETWORK
# The tree by leg, level and gate, and its power on the workload's activity
# that the sign-off run annotated.
run clock_network $cap_make clock-network NETWORK_ACTIVITY="$cap/signoff/activity/activity.tcl" NETWORK_NAME="$build_name/cap"
judge clock_network $? "clock network without the sinks' pins" \
    "$(python3 -c 'import json, sys; f = json.load(open(sys.argv[1])); print("insertion %s ps at SS, tree %s mW at TT" % (f["insertion_SS_ps"], f["clock_network_mW"]))' "$cap/checks/clock_network.json" 2>/dev/null)"

# OWN CHECKS
# Every one on the change's final layout, its chains and its patched RTL.
run scan_shift $cap_make final-scan-shift
judge scan_shift $? "^SCAN PASS" "$(grep -o 'SCAN [A-Z]*: .*' "$logs/scan_shift.log" | tail -n 1)"

# The runs are the patched RTL, the change's synthesized netlist (netlist1)
# and its final netlist (netlist2), each with its clock gate latches unknown
# and closed.
run four_state env RTL_DIR="$cap/copy/rtl" $cap_make final-four-state
status=$?
runs=$(grep -c '^[a-z0-9]*, latches [a-z]*: pass' "$logs/four_state.log")
[ "$status" -ne 0 ] || [ "$runs" -eq 6 ] || status=1
judge four_state "$status" "^FOUR STATE PASS" "$runs of 6 runs pass (patched RTL, synthesized and final netlists)"

# The change's synthesized netlist against the patched RTL; then that proof
# on a copy with one fault, which has to fail.
run equiv $cap_make equiv RTL="$cap/copy/rtl/*.sv"
judge equiv $? "^EQUIV PASS" "$(grep -c ': pass (Verdict: EQUIVALENT' "$logs/equiv.log") of 1 proof equivalent"
run equiv_selftest $cap_make equiv-selftest
judge equiv_selftest $? "^EQUIV SELFTEST PASS" "$(grep -o '^proof on the faulty copy: .*' "$logs/equiv_selftest.log" | tail -n 1)"

run skew $cap_make final-skew
status=$?
for corner in SS FF; do
    spread=$(awk -v corner=$corner '$2 == corner && $3 ~ /late|early/ { if ($8 > worst) worst = $8; limit = $9 } END { if (limit) printf "largest spread %.1f ps (limit %.1f)", worst, limit }' \
        "$cap/checks/skew_$corner.txt" 2>/dev/null)
    grep -q "^SKEW PASS: .* at $corner" "$logs/skew.log" && corner_status=0 || corner_status=1
    cp "$logs/skew.log" "$logs/skew_$corner.log"
    judge "skew_$corner" "$corner_status" "^SKEW PASS" "$spread"
done

run slvt_share $cap_make final-slvt
judge slvt_share $? "SLVT share" "$(grep -o 'SLVT share .*' "$logs/slvt_share.log" | tail -n 1)"

run l_utilization $cap_make final-utilization
judge l_utilization $? "utilization over the L" "$(grep -o 'utilization over the L .*' "$logs/l_utilization.log" | tail -n 1)"

changes=$cap/metal_eco/change_record.txt
run floorplan $cap_make final-floorplan SPARE_CHANGES="$changes"
judge floorplan $? "^floorplan and scan targets met" "$(grep -o '^side .*' "$logs/floorplan.log" | tail -n 1)"

# SPARE CELLS
# The after-change form: ties, scan, names and complete groups of the free
# spares, each used spare wired as the change record says, and the reach
# left by kind; then the same check on copies with a planted fault each.
run spares $cap_make spare-check SPARE_CHANGES="$changes"
judge spares $? "^SPARE PASS" "$(grep -o '^SPARE [A-Z]*: [^;]*' "$logs/spares.log" | tail -n 1)"
run spares_selftest $cap_make spare-check-selftest SPARE_CHANGES="$changes"
judge spares_selftest $? "^SPARE SELFTEST PASS" "$(grep -o '^SPARE SELFTEST [A-Z]*' "$logs/spares_selftest.log" | tail -n 1)"

# Standby leakage at TT, a report that no limit judges.
run leakage $cap_make leakage
judge leakage $? "^spares " "$(awk '$1 == "cells" {cells = $2} $1 == "spares" {spares = $3} END {if (cells) printf "cells %s uW, of which spares %s uW", cells, spares}' "$cap/checks/leakage.txt" 2>/dev/null)"

# HAND-OFF VIEWS
run views_lef $cap_make check-views-lef
judge views_lef $? "^LEF PASS" "$(grep -o '^LEF [A-Z]*: .*' "$logs/views_lef.log" | tail -n 1)"
# cmp prints nothing when the files are equal, so the step prints its own line.
run views_lef_base sh -c 'cmp "$1" "$2" && echo "LEF byte-identical to the base"' - \
    "$build/handoff/cqi_engine.lef" "$cap/handoff/cqi_engine.lef"
judge views_lef_base $? "^LEF byte-identical" "the change's LEF is byte-identical to the base's"

for corner in SS FF; do
    run "views_liberty_$corner" $cap_make "check-views-$corner"
    judge "views_liberty_$corner" $? "^LIBERTY PASS" \
        "$(grep -o '^LIBERTY [A-Z]*: .*' "$logs/views_liberty_$corner.log" | tail -n 1)"
done

# The change's Liberty views against the base's, arc by arc, a report that
# no limit judges.
run liberty_diff $make_command liberty-diff
judge liberty_diff $? "^LIBERTY DIFF: " "$(grep -o '^LIBERTY DIFF: .*' "$logs/liberty_diff.log" | tr '\n' ' ')"

# MASKS
# The change's GDS against the base's, layer by layer, and that comparison on
# copies with a planted shape.
run masks $make_command mask-compare
judge masks $? "^masks: " "$(grep -o '^masks: .*' "$logs/masks.log" | tail -n 1)"
run masks_selftest $make_command mask-compare-selftest
judge masks_selftest $? "^MASK COMPARE SELFTEST PASS" "$(grep -o '^MASK COMPARE SELFTEST [A-Z]*.*' "$logs/masks_selftest.log" | tail -n 1)"

# The nets routed again and the picture of the change, for the run record.
run route_changes $cap_make route-changes
judge route_changes $? "^nets rerouted" "$(grep -o '^nets rerouted.*' "$cap/metal_eco/route_changes.txt" 2>/dev/null)"
run cap_picture $make_command cap-picture
judge cap_picture $? "" "$(ls "$cap/final/cap_eco.png" 2>/dev/null)"

# SUMMARY
failed=0
for result in "${results[@]}"; do
    [ "$result" = PASS ] || failed=$((failed + 1))
done
echo "signoff: $((${#results[@]} - failed)) of ${#results[@]} checks pass, $failed fail (logs in $logs)"
[ "$failed" -eq 0 ]
