#!/bin/sh
# Arguments: work folder, lane count, the flow's synthesized netlist, then the
# RTL sources. The synthesized netlist is proved against the RTL.
set -u
mkdir -p "$1" || exit 1
work=$(cd "$1" && pwd -P)
lanes=$2
flow_netlist=$3
shift 3
project=$(cd "$(dirname "$0")/.." && pwd -P)

fail() {
    echo "EQUIV FAIL: $1"
    exit 1
}

for file in "$flow_netlist" "$@"; do
    [ -f "$file" ] || fail "$file is missing"
done

# LIBRARIES
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs="$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
for group in SIMPLE AO OA; do
    libs="$libs $nldm/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz"
done
for memory in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
    libs="$libs $nldm/$memory.lib"
done
lib_options=""
lib_list=""
for lib in $libs; do
    [ -f "$lib" ] || fail "$lib is missing"
    lib_options="$lib_options --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# SYNTHESIS WITH STAGES
# The stages only guide the checker, which believes nothing in them, so the
# proof is always of the flow's own netlist. A new synthesis that differs from
# it (older RTL or scripts) gives weaker hints and is reported.
rm -rf "$work/synth"
mkdir -p "$work/synth/in"
(cd "$project" && gatesyn tools/synth_stages.tcl "$work/synth/in/stages" "$work/synth/stages_netlist.v" \
    "$work/synth/reports" "$lanes" "$@") > "$work/synth/synth.log" 2>&1 || fail "synthesis, see $work/synth/synth.log"
if cmp -s "$work/synth/stages_netlist.v" "$flow_netlist"; then
    echo "stages: from a synthesis equal to $flow_netlist"
else
    echo "stages: from a synthesis that differs from $flow_netlist"
fi
cp "$flow_netlist" "$work/synth/in/cqi_engine.v"

# REFERENCE
gatesyn ref --top cqi_engine -G LANES="$lanes" $lib_options -o "$work/synth/in/ref.v" \
    --findings "$work/synth/in/findings.txt" "$@" > "$work/synth/ref.log" 2>&1 || fail "reference, see $work/synth/ref.log"

# JOB
# Free registers, with the stages as hints. An x of the reference must be
# matched by the netlist (golden_x: free), so that an x which the RTL brings in
# fails the proof. Two clocks need the control rule off, which leaves glitches
# and crossings unchecked.
cat > "$work/synth/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/cqi_engine.v', 'in/ref.v.boxes']
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
verilog_design1_top: 'cqi_engine'
verilog_design2_top: 'cqi_engine'
liberty_files: [$lib_list]
clock: ['clk', 'pclk']
control_rule: off
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# PROOF
(cd "$work/synth" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
verdict=$(grep -o 'Verdict: .*' "$work/synth/run.log" | tail -n 1)
[ $status -eq 0 ] || fail "synthesized netlist against the RTL, exit $status (${verdict:-no verdict}, see $work/synth/run.log)"
echo "synthesized netlist against the RTL: pass ($verdict)"
echo "EQUIV PASS"
