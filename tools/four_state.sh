#!/bin/sh
# Arguments: output folder, then netlists to run beside the RTL.
set -u
out=$1
shift
project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
failures=0

# FILE LISTS
ls "$project"/rtl/*.sv > "$out/rtl.f" || exit 1
designs=rtl
if [ $# -gt 0 ]; then
    python3 "$project/scripts/cell_models.py" "$out/cells.v" || exit 1
fi
index=0
for netlist in "$@"; do
    if [ ! -f "$netlist" ]; then
        echo "FOUR STATE FAIL: $netlist is missing"
        exit 1
    fi
    index=$((index + 1))
    name=netlist$index
    printf '%s\n%s\n' "$netlist" "$out/cells.v" > "$out/$name.f"
    designs="$designs $name"
done

# RUNS
# Each design runs from all-x, and again with every clock gate latch closed.
for design in $designs; do
    ls "$project"/tb/models/*.v >> "$out/$design.f"
    echo "$project/tests/four_state_tb.sv" >> "$out/$design.f"
    for latches in unknown closed; do
        log=$out/$design.$latches.log
        timeout 300 poppy sim -f "$out/$design.f" --top four_state_tb --seed 1 \
            +period_ns=0.625 +${latches}_gates > "$log" 2>&1
        status=$?
        if [ $status -eq 0 ] && grep -q '^FOUR STATE PASS' "$log"; then
            echo "$design, latches $latches: pass"
        else
            echo "$design, latches $latches: FAIL (exit $status, see $log)"
            grep -m 5 'ERROR' "$log"
            failures=$((failures + 1))
        fi
    done
done

if [ $failures -ne 0 ]; then
    echo "FOUR STATE FAIL: $failures runs"
    exit 1
fi
echo "FOUR STATE PASS"
