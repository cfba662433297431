#!/bin/sh
# Arguments: output folder, the sampling top, the bench file, then the RTL.
set -u
out=$1
sampler=$2
bench=$3
shift 3
project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# FILE LIST
{
    for file in "$@"; do echo "$file"; done
    ls "$project"/tb/models/*.v
    echo "$bench"
    echo "$sampler"
} > "$out/workload.f" || exit 1

# RUN
# The bench reads its cases from the project's root. Two-state would hide the
# registers that hold x until their first load, so the run stays four-state.
log=$out/workload.log
cd "$project" && timeout 600 poppy sim -f "$out/workload.f" --top power_sampler --seed 1 \
    +test=workload +period_ns=0.625 > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^SAMPLE end' "$log"; then
    echo "power_workload: workload run failed (exit $status, see $log)"
    exit 1
fi
grep -m 1 '^SAMPLE edges' "$log"
