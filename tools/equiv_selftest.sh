#!/bin/sh
# Arguments: the work folder of a passed equivalence run (tools/equiv.sh).
# Runs its layout proof again on a copy of the layout netlist with one fault
# (scripts/mutate_netlist.py), and passes only when the checker finds the
# difference: exit 1, or exit 2 with the points that differ named (the copies
# of a clock gate have no partner in the synthesized netlist, so a difference
# beside them can end without a verdict of its own). Any other outcome, a
# pass, a crash or no answer without a difference, fails.
set -u
project=$(cd "$(dirname "$0")/.." && pwd -P)
fail() {
    echo "EQUIV SELFTEST FAIL: $1"
    exit 1
}
[ -d "$1/layout/in" ] || fail "$1 holds no layout proof"
source_dir=$(cd "$1/layout" && pwd -P)
work="$source_dir/../selftest"
rm -rf "$work"
mkdir -p "$work/in"
cp "$source_dir/in/synth.v" "$source_dir/in/boxes.v" "$work/in/" || fail "cannot copy the proof's inputs"
python3 "$project/scripts/mutate_netlist.py" "$source_dir/in/cqi_engine.v" "$work/in/cqi_engine.v" || fail "no fault written"
cp "$source_dir/job.yaml" "$work/job.yaml"
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
verdict=$(grep -o 'Verdict: [A-Z ]*' "$work/run.log" | tail -n 1)
echo "layout proof on the faulty copy: exit $status (${verdict:-no verdict})"
differ=$(grep -o 'diagnosis: points that differ[^:]*' "$work/run.log" | tail -n 1)
echo "${differ:-no points that differ named}"
case $status in
    1) ;;
    2) [ -n "$differ" ] || fail "no answer and no difference (see $work/run.log)" ;;
    *) fail "the fault was not found (see $work/run.log)" ;;
esac
echo "EQUIV SELFTEST PASS"
