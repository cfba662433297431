#!/bin/sh
# Arguments: work folder, lane count, the flow's synthesized netlist, the
# layout netlist, then the RTL sources. The synthesized netlist is proved
# against the RTL, and the layout netlist against the synthesized one.
set -u
mkdir -p "$1" || exit 1
work=$(cd "$1" && pwd -P)
lanes=$2
flow_netlist=$3
layout_netlist=$4
shift 4
project=$(cd "$(dirname "$0")/.." && pwd -P)

fail() {
    echo "EQUIV FAIL: $1"
    exit 1
}

for file in "$flow_netlist" "$layout_netlist" "$@"; do
    [ -f "$file" ] || fail "$file is missing"
done

# LIBRARIES
# Layout repair brings SLVT cells, so both Vt sets are read.
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT SLVT; do
    libs="$libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    libs="$libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    for group in SIMPLE AO OA; do
        libs="$libs $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz"
    done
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
rm -rf "$work/synth" "$work/layout"
mkdir -p "$work/synth/in" "$work/layout/in"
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

# LAYOUT NETLIST AGAINST THE SYNTHESIZED NETLIST
# The layout netlist is proved against the flow's synthesized netlist, register
# by register, and that netlist against the RTL, so the two proofs chain. A
# direct proof of the layout netlist against the RTL found no relation between
# the registers once the layout split a clock gate into copies, each with a
# latch of its own where the reference has one. The layout drives the scan
# outputs, which the synthesized netlist ties low, so scan_out becomes an
# inner wire in both; tap, fill and decap cells, which have no function, go.
take_off_scan_out() {
    perl -0pe 's/,\s*scan_out\s*\)/)/; s/^(\s*)output (\[\d+:\d+\] )?scan_out;/$1wire $2scan_out;/m; s/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\n//mg' \
        "$1" > "$2" || fail "cannot copy $1"
    grep -q "wire \[24:0\] scan_out;" "$2" || fail "$1 has no scan_out port to take off"
}
take_off_scan_out "$flow_netlist" "$work/layout/in/synth.v"
take_off_scan_out "$layout_netlist" "$work/layout/in/cqi_engine.v"
grep -q 'generated-by' "$work/synth/in/ref.v.boxes" || fail "the reference wrote no box list"
cp "$work/synth/in/ref.v.boxes" "$work/layout/in/boxes.v"

# JOBS
# The synthesized netlist is proved against the reference with free registers
# and the stages as hints. The findings name reads past the end of arrays,
# whose x the netlist may fill with any value, so the reference's x is taken
# as free. The layout proof pairs the registers one to one and holds scan_en
# and test_mode at 0. The copies of a clock gate are taken to power up alike:
# their latches are open in the clock's first low phase and share one enable
# net, so they agree before the first rising edge. Two clocks need the control
# rule off, which leaves glitches and crossings unchecked.
common_keys() {
    cat <<EOF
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
}
{
    cat <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/cqi_engine.v', 'in/ref.v.boxes']
mode: replace
golden_x: dont_care
coarse_cells: true
hints: ['in/stages']
EOF
    common_keys
} > "$work/synth/job.yaml"
{
    cat <<EOF
input_paths:
  - ['in/synth.v', 'in/boxes.v']
  - ['in/cqi_engine.v', 'in/boxes.v']
registers: paired
cloned_gates: allow
constants: {scan_en: 0, test_mode: 0}
EOF
    common_keys
} > "$work/layout/job.yaml"

# PROOFS
failures=0
for stage in synth layout; do
    case $stage in
        synth) claim="synthesized netlist against the RTL" ;;
        layout) claim="layout netlist against the synthesized netlist" ;;
    esac
    (cd "$work/$stage" && eqcheck --config job.yaml > run.log 2>&1)
    status=$?
    verdict=$(grep -o 'Verdict: .*' "$work/$stage/run.log" | tail -n 1)
    if [ $status -eq 0 ]; then
        echo "$claim: pass ($verdict)"
    else
        echo "$claim: FAIL, exit $status (${verdict:-no verdict}, see $work/$stage/run.log)"
        failures=$((failures + 1))
    fi
done
[ $failures -eq 0 ] || fail "$failures of 2 proofs not made"
echo "EQUIV PASS"
