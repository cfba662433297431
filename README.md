# Catamaran-CQI

Catamaran-CQI is the near-maximum-likelihood CQI estimation engine of a 5G
handset modem. For each precoder hypothesis it forms synthetic rank-2
transmissions over the measured channel, runs a candidate search in both layer
orderings to get max-log LLRs, turns them into bit-level mutual information
and maps that to subband and wideband CQI. The block is `cqi_engine`, one
flat ASAP7 hard macro in an L-shaped outline, clocked at 1.475 GHz (678 ps) at
SS with nine SRAM macros and three candidate lanes.
This is release 1.0, signed off: `make signoff` on a clean checkout of commit
`153c8cd` gives SIGNOFF PASS and every own check passes, and the sign-off
command's release bars (`--release`) pass on the same build.

<img src="runs/pictures/cqi_engine_small.png" width="320" alt="routed cqi_engine">

## Targets and results

Figures are from release 1.0: `make signoff RECORD=1` on a clean checkout of
commit `153c8cd` (build rel1, whose final DEF is byte for byte that of run
int20), with the whole `signoff run` in it (SIGNOFF PASS, 28 checks pass, 6 not
applicable) and the project's own checks on the final layout. The run record
is "Sign-off of release 1.0" in `runs/`, and `runs/signoff.csv`, which the
sign-off command writes under `--record`, holds the figures it recorded.

| Target | Required | Measured (rel1) | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 678 ps, 20 ps uncertainty, 5% OCV | worst slack +1.9 ps, func; +155.7 ps at FF; shift +2.16 ns | met |
| Hold at SS and FF, every mode | >= 0, 8 ps uncertainty | +8.0 ps at FF, +12.1 ps at SS | met |
| APB clock | 100 MHz, asynchronous | met (sign-off, both modes) | met |
| Port budgets | 270 ps channel, 340 ps report, 4.5 ns APB | met (sign-off slack and constraint checks) | met |
| Port register skew | 5% of the period (sign-off); 30 ps (own check) | 19.1 ps at SS, 19.0 ps at FF (sign-off); 16.2 and 14.1 ps (own) | met |
| SLVT share | at most 25% of cells | 5.9% (5,205 of 88,433) | met |
| Placed cells | about 85,000 | 88,433 without fill and taps (78,595 synthesized) | met |
| Outline | fixed L, 216.0 um square, 118.26 um notch | die area 46,656 um2 (goal 46,655 to 46,657) | met |
| Utilization over the L | 63% at RTL freeze | 66.3% routed (own check; sign-off counts 46.4% of the bounding core) | met |
| Static IR drop | within 3% per rail | 1.54% on VDD, 1.50% on VSS (10.8 and 10.5 mV) at 67.2 mW on the workload (SRAM power an estimate) | met |
| Throughput, draw excess | at most 2% over 32/L cycles per draw | -0.029% on the RTL (`bench`) and -0.029% on the final netlist (`gatesim`, run workload) | met |
| Mutants and coverage | survivors get tests | 30 of 30 caught; 18 of 20 in control, the other 2 shown equivalent (run record Mutant survivors); 99.94% lines, 99.73% branches | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

Own checks on the final layout of rel1 (`make signoff`): scan shift through
all 25 chains of the final netlist, the four-state reset check of the RTL, the
synthesized and the final netlist, equivalence of the final netlist with the
RTL, port register skew at SS and FF, SLVT share, utilization over the L, the
floorplan and scan targets, and the LEF and Liberty views against the final
layout, all pass.

What stays open, each in `signoff/pending` or a run record with its reason:

- The router leaves 136 markers between the 68 channel pins and the notch,
  because it counts the outside of a non-rectangular die as an obstruction
  that each pin on the notch's edge touches. The kit's DRC deck finds none
  there and sign-off's routing and DRC checks pass (`flow_route_drc`, a tool
  row; run record Routing to GDS, section Router markers at the notch).
- The clock tree keeps 343 ps of mean insertion at SS; three trials for less
  divergent latency did not gain (run record Clock tree of clk).
- Every SRAM figure rests on typical-only views and is an estimate, and
  sign-off adds the specification's per-macro power on top of the views' own
  (run record Static IR drop of int11).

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
platform, and Python 3 with NumPy and, for the view checks, the KLayout module.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the model's self-checks; the sign-off command on the lock, the design
description, the testbench, mutants and coverage; the full-size flow from
synthesis through detailed routing, with the floorplan and scan targets check
after placement; a gate that fails on routed negative slack or router markers
that `signoff/pending` does not list; the sign-off command's early check on
the placed design; and the equivalence check of the routed netlist against the
RTL. The last line counts the steps that passed and failed.

The whole sign-off, from a clean checkout, is

    make signoff RECORD=1

It rebuilds synthesis, layout, the ECO stage, finishing and the hand-off views
in `build/signoff` (`SIGNOFF_BUILD=` moves it), runs `signoff run` on that
build, then every own check on the final layout, and prints one line a check;
it fails where any one fails. It took about 40 minutes for release 1.0.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make handoff` (GDS, L-shaped LEF,
netlist, SPEF, SDC by mode, Liberty at SS and FF, in `build/.../handoff/`),
`make check-views` and `make check-views-selftest` (the views against the
final layout, and the same checks on views with a moved pin, an obstruction in
the notch and an arc 5 ps off), `make checks`, `make model`, `make clock-legs`,
`make correlation`, and the project's own checks beside sign-off:
`make scan-shift`, `make four-state`, `make equiv` and `make skew`. Set
`BUILD=` to a folder of your own; `build/` is meant to be a link to a cache
folder. The views are built, never committed.
