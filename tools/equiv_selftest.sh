#!/bin/sh
# Arguments: the work folder of a passed equivalence run (tools/equiv.sh).
# Runs its job again on a copy of the synthesized netlist with one fault
# (scripts/mutate_netlist.py), and passes only when the checker ends with exit
# 1 (not equivalent), or names the faulty register among the points that
# differ. Any other outcome, a pass, a crash, a time-out or no answer without
# that register, fails.
set -u
project=$(cd "$(dirname "$0")/.." && pwd -P)
fail() {
    echo "EQUIV SELFTEST FAIL: $1"
    exit 1
}
[ -f "$1/synth/job.yaml" ] || fail "$1 holds no proof of the synthesized netlist"
source_dir=$(cd "$1/synth" && pwd -P)
work=$(cd "$1" && pwd -P)/selftest
rm -rf "$work"
mkdir -p "$work/in"

# FAULTY COPY
cp -R "$source_dir/in/ref.v" "$source_dir/in/ref.v.boxes" "$source_dir/in/stages" "$work/in/" || fail "cannot copy the proof's inputs"
cp "$source_dir/job.yaml" "$work/job.yaml" || fail "cannot copy the job"
python3 "$project/scripts/mutate_netlist.py" "$source_dir/in/cqi_engine.v" "$work/in/cqi_engine.v" > "$work/fault.txt" ||
    fail "no fault written"
cat "$work/fault.txt"
register=$(sed -n 's/^register //p' "$work/fault.txt")
[ -n "$register" ] || fail "the fault names no register"

# PROOF
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
verdict=$(grep -o 'Verdict: [A-Z ]*[A-Z]' "$work/run.log" | tail -n 1)

# The log names only the reference's side of a point that differs, so the
# candidate's side is read from the report.
points=$(python3 - "$work/report.json" "$register" <<'EOF'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    print("no report")
    sys.exit(1)
if report.get('budget'):
    print(f"time-out ({report['budget']})")
    sys.exit(1)
points = [point.get('candidate', '') for point in (report.get('diagnosis') or {}).get('failing') or []]
named = any(point.rsplit(':', 1)[0] == sys.argv[2] for point in points)
print(f"points that differ: {len(points)}, {'with' if named else 'without'} {sys.argv[2]}")
EOF
)
judged=$?
echo "proof on the faulty copy: exit $status (${verdict:-no verdict}), ${points:-no report}"
[ $judged -eq 0 ] || fail "${points:-no report} (see $work/run.log)"
case $status in
    1) ;;
    2) [ "${points##*, with }" = "$register" ] || fail "no answer that names $register (see $work/run.log)" ;;
    *) fail "the fault was not found (see $work/run.log)" ;;
esac
echo "EQUIV SELFTEST PASS"
