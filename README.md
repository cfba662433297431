# Catamaran-CQI

Catamaran-CQI is the near-maximum-likelihood CQI estimation engine of a 5G
handset modem. For each precoder hypothesis it forms synthetic rank-2
transmissions over the measured channel, runs a candidate search in both layer
orderings to get max-log LLRs, turns them into bit-level mutual information
and maps that to subband and wideband CQI. The block is `cqi_engine`, one
flat ASAP7 hard macro in an L-shaped outline, clocked at 1.475 GHz (678 ps) at
SS with nine SRAM macros and three candidate lanes. It is not signed off yet:
the table below says what is met and what is open.

<img src="runs/pictures/cqi_engine_small.png" width="320" alt="routed cqi_engine">

## Targets and results

Figures are from the routed layout of run int11 (`runs/routing.rst`), built
from the frozen RTL (commit `e36c97a`, see the specification's RTL freeze section) with `make route eco final handoff LANES=3`, and judged
by `signoff run signoff/cqi_engine.toml -D build=build/int11` (the whole
run, recorded in `runs/signoff-int11.rst`), except where a row names another
run.

| Target | Required | Measured | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 678 ps, 20 ps uncertainty, 5% OCV | worst slack -26.4 ps, 168 of 32,135 endpoints, TNS -0.93 ns (sign-off, func, SS) | open |
| Hold at SS and FF, every mode | >= 0 | met (sign-off) | met |
| APB clock | 100 MHz, asynchronous | met (sign-off) | met |
| Port budgets | 270 ps channel, 340 ps report, 4.5 ns APB | constraints check passes; slack as above | met |
| Port register skew | within 30 ps of the mean | 12.6 ps at FF, 16.8 ps at SS (clk) | met |
| SLVT share | at most 25% of cells | 13.1% (87,435 cells) | met |
| Placed cells | about 85,000 | 87,435 without fill and taps | met |
| Starting utilization | 63% over the L | 62.6% at the floorplan, 65.6% routed | met |
| Static IR drop | within 3% per rail | 1.87% (13.1 mV) at 66.9 mW on the workload (sign-off; SRAM power as the specification's per-macro figures, an estimate) | met |
| Requirement 7, draw excess | at most 2% over 32/L cycles per draw | -0.03% on RTL (`bench`, run workload); the same run passes on the synthesized and final netlists (`gatesim`), and it fails above 2% | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, slack open (row above), 6 not applicable | open |

The design is **not signed off**: setup at SS misses by 26.4 ps. What is
still open stands in `signoff/pending`, each row with its figure and cause.

The project's own checks on int11: scan shift through all 25 chains of the
final netlist passes, the four-state reset check of the RTL and netlists
passes, the routed netlist is proved equal to the RTL (scan held off), and
the clock skew at the port registers is 16.8 ps at SS and 12.6 ps at FF.
The router also leaves 136 markers between the channel pins and the notch,
which sign-off's routing check does not see (`runs/routing.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cqi_engine.sv` |
| `tb/` | self-checking top-level testbench and the project's SRAM and clock-gate models |
| `model/` | bit-exact Python reference model, its self-checks and the case generator |
| `tests/cases/` | generated test cases (from `model/gen_cases.py`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), the flow's and synthesis's entry files |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator, power grid, scan, clock tree and routing hooks |
| `scripts/` | project checks: utilization over the L, SLVT share, floorplan and scan targets, scan shift, clock skew |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records with pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
Yosys, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and the ASAP7
platform, and Python 3 with NumPy.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the model's self-checks; the sign-off command on the lock, the design
description, the testbench, mutants and coverage; the full-size flow from
synthesis through detailed routing, with the floorplan and scan targets check
after placement; a gate that fails on routed negative slack or router markers
that `signoff/pending` does not list; the sign-off command's early check on
the placed design; and the equivalence check of the routed netlist against the
RTL. The last line counts the steps that passed and failed.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make handoff` (GDS, L-shaped LEF,
netlist, SPEF, SDC by mode, Liberty at SS and FF, in `build/.../handoff/`),
`make checks`, `make model`, and the project's own checks beside sign-off:
`make scan-shift`, `make four-state`, `make equiv` and `make skew`. The whole
sign-off is `signoff run signoff/cqi_engine.toml -D build=build/NAME`. Set `BUILD=` to a
folder of your own; `build/` is meant to be a link to a cache folder.
