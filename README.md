# Catamaran-CQI

Catamaran-CQI is the near-maximum-likelihood CQI estimation engine of a 5G
handset modem. For each precoder hypothesis it forms synthetic rank-2
transmissions over the measured channel, runs a candidate search in both layer
orderings to get max-log LLRs, turns them into bit-level mutual information
and maps that to subband and wideband CQI. The block is `cqi_engine`, one
flat ASAP7 hard macro in an L-shaped outline, clocked at 1.475 GHz (678 ps) at
SS with nine SRAM macros and three candidate lanes.
This is release 1.2: `make signoff` on a clean checkout of commit `cded0ce`
gives SIGNOFF PASS and every own check passes, and the sign-off command's
release bars (`--release`) pass on the same build. Release 1.2 keeps the RTL
and the function of release 1.1 and adds 61 groups of spare cells to the base
layers, with a scripted metal-only ECO stage that was rehearsed on a copy of
the release.

<img src="runs/pictures/cqi_engine_small.png" width="320" alt="routed cqi_engine">

## Releases

| Release | Commit | Main figures (sign-off, SS unless stated) | Rebuild |
|---|---|---|---|
| 1.2 | `cded0ce` | setup +24.4 ps, hold +6.0 ps at FF; clk insertion 245.9 ps (own report); 66.3 mW; clock network 3.60 mW at TT; drop 1.54%; 89,666 cells with 1,342 spares; SLVT 4.4% | `git checkout cded0ce && make signoff` |
| 1.1 | `60b9434` | setup +14.0 ps, hold +6.3 ps at FF; clk insertion 248.4 ps (own report); 66.3 mW; clock network 3.56 mW at TT; drop 1.54%; 87,599 cells; SLVT 7.8% | `git checkout 60b9434 && make signoff` |
| 1.0 | `153c8cd` | setup +1.9 ps, hold +8.0 ps at FF; clk insertion 343.3 ps; 67.2 mW; clock network 4.51 mW; drop 1.54%; 88,433 cells; SLVT 5.9% | `git checkout 153c8cd && make signoff` |

## Targets and results

Figures are from release 1.2: `make signoff RECORD=1` on a clean checkout of
commit `cded0ce` (build rel12), with the whole `signoff run` in it (SIGNOFF
PASS, 28 checks pass, 6 not applicable) and the project's own checks on the
final layout. The run records are "Spare cells of release 1.2" and
"Metal-only ECO rehearsal" in `runs/`, and for the checks that 1.2 did not
change, "Clock network of release 1.1" and "Sign-off of release 1.0";
`runs/signoff.csv`, which the sign-off command writes under `--record`, holds
the figures it recorded.

| Target | Required | Measured (rel12) | Status |
|---|---|---|---|
| Spare cells | 1% to 2% of placed cells, complete groups, every kind within 25 um of every function cell | 61 groups, 1,342 cells, 1.50%; worst reach 24.19 um (own check) | met |
| Core clock at SS (0.63 V, 100 C), setup | 678 ps, 20 ps uncertainty, 5% OCV; at least +10 ps | worst slack +24.4 ps, func; +155.9 ps at FF | met |
| Hold at SS and FF, every mode | >= 0, 8 ps uncertainty | +6.0 ps at FF, +22.6 ps at SS | met |
| Mean insertion of clk at SS | at most 250 ps | 245.9 ps (own report; 248.4 ps in 1.1) | met |
| Clock network power at TT | at most 3.611 mW, without the registers' pins | 3.601 mW (own report; 3.561 mW in 1.1) | met |
| Workload power | at most 66.62 mW | 66.25 mW (66.29 mW in 1.1) | met |
| APB clock | 100 MHz, asynchronous | met (sign-off, both modes) | met |
| Port budgets | 270 ps channel, 340 ps report, 4.5 ns APB | met (sign-off slack and constraint checks) | met |
| Port register skew | 5% of the period (sign-off); 30 ps (own check) | 11.7 ps (sign-off); 9.9 ps at SS, 8.7 ps at FF (own) | met |
| SLVT share | at most 25% of cells | 4.4% (4.5% without the spares) | met |
| Placed cells | about 85,000 | 89,666 without fill and taps, 1,342 of them spares (78,595 synthesized) | met |
| Outline | fixed L, 216.0 um square, 118.26 um notch | die area 46,656 um2 (goal 46,655 to 46,657) | met |
| Utilization over the L | 63% at RTL freeze | 66.5% routed, spares included (own check) | reported |
| Static IR drop | within 3% per rail | 1.54% (10.8 mV) at 66.3 mW on the workload (SRAM power an estimate) | met |
| Throughput, draw excess | at most 2% over 32/L cycles per draw | -0.029% on the RTL and on the final netlist | met |
| Standby leakage at TT | reported against 1.1 | 132.4 uW in the cells, 1.5 uW of it in the spares; 149.7 uW in 1.1 (own report) | reported |
| Mutants and coverage | survivors get tests | 30 of 30 caught, 18 of 20 in control (2 shown equivalent); 99.94% lines, 99.73% branches | met |
| Metal-only ECO rehearsal | whole sign-off with frozen judged, scan shift through the rewired chain | reh12: SIGNOFF PASS (29 pass), frozen 0 changes on base layers, pins and outline; scan shift passes; setup +24.4 ps, hold +5.9 ps | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

Own checks on the final layout of rel12 (`make signoff`): the clock network
report, scan shift through all 25 chains, the four-state reset check of the
RTL, the synthesized and the final netlist, the equivalence proof of the
synthesized netlist against the RTL and its run on a netlist with one fault,
port register skew at SS and FF, SLVT share, utilization over the L, the
floorplan and scan targets, the spare check and its three planted faults, the
leakage report, and the LEF and Liberty views against the final layout:
18 of 18 pass.

The sign-off command's rtl check leaves 1,348 of 48,317 compare points of the
final netlist, mostly the lanes' `s1_*` products, to its random runs; the
project's proof of the synthesized netlist against the RTL covers them by
proof, and the sign-off command's equiv check proves the final netlist
against the synthesized one with no point undecided.

Closed in release 1.2:

- Spare cells and the metal-only ECO stage (run records Spare cells of
  release 1.2 and Metal-only ECO rehearsal).
- Lane 1's minima chain, which crossed the MI memories three times: the lane
  anchors now keep off the memories, which took setup from +10.6 ps (release
  1.1 rebuilt) to +24.4 ps at sign-off and the routed wire from 698.5 to
  653.3 mm.
- The project's own layout equivalence proof is gone: the sign-off command's
  equiv check makes that proof. CI runs that check on its build.
- `signoff run --release` on rel12: SIGNOFF PASS (29 checks pass).
- CI: `.ci/run` with an empty environment on a clean clone of `ee5d29f`
  took 26.3 minutes (11 passed, 0 pending, 0 failed), within its 30-minute
  aim, with `signoff run --release` running beside it. It includes the
  rehearsal through routing and the frozen check.

What stays open, each in `signoff/pending` with its reason:

- `flow_final_drc`: the router leaves 136 markers between the 68 channel pins
  and the notch, because it counts the outside of a non-rectangular die as an
  obstruction that each pin on the notch's edge touches. Sign-off's routing
  check reads 0 violations and the kit's DRC deck finds none there (a tool
  row; run record Routing to GDS, section Router markers at the notch).
  Tried again on rel12: the router's check still gives 136 markers.
- Every SRAM figure rests on typical-only views and is an estimate.
- The spares need no `[[allow]]` entry: the structure check judges the
  block's ports, and an entry naming `spare_*` fails as matching no finding
  (specification, section Spare cells and metal-only ECO).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cqi_engine.sv` |
| `tb/` | self-checking top-level testbench and the project's SRAM and clock-gate models |
| `model/` | bit-exact Python reference model, its self-checks and the case generator |
| `tests/cases/` | generated test cases (from `model/gen_cases.py`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), the flow's and synthesis's entry files |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator, spare plan, power grid, scan, clock tree and routing hooks, metal-only ECO stage |
| `scripts/` | project checks: utilization over the L, SLVT share, floorplan and scan targets, scan shift, clock skew, spare cells; the rehearsal's change generator |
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
description, the testbench, mutants and coverage; synthesis, then beside the
layout the equivalence proof of the synthesized netlist against the RTL and
its run on a netlist with one fault; the full-size flow through the timing
ECO and finishing, with the floorplan, scan and spare targets after placement;
a gate that fails on negative slack of the final layout or router markers that
`signoff/pending` does not list; the sign-off command's early check on the
placed design; the spare check on the final layout; the sign-off command's
equiv check of the final netlist against the synthesized one; and the
metal-only ECO rehearsal's change on a copy of the build, through routing and
the sign-off command's frozen check. A step whose failure `signoff/pending`
lists by its key counts as pending. The last line counts the steps that
passed, were pending and failed.

The whole sign-off, from a clean checkout, is

    make signoff RECORD=1

It rebuilds synthesis, layout, the ECO stage, finishing and the hand-off views
in `build/signoff` (`SIGNOFF_BUILD=` moves it), runs `signoff run` on that
build, then every own check on the final layout, and prints one line a check;
it fails where any one fails. It took about 40 minutes for release 1.0,
48 for release 1.1 (rel11b) and 69 for release 1.2 (rel12), a quarter of an
hour of it in the equivalence proof's run on a netlist with one fault.

A metal-only change on a finished base is

    make metal-eco BASE=build/<base> CHANGE=<change file> BUILD=build/<eco>

which writes the ECO build's database, DEF, GDS, netlist and SPEF and a
change record; `signoff run signoff/cqi_engine_rehearsal.toml -D
build=build/<eco>` judges it against the base (specification, section Spare
cells and metal-only ECO). `make rehearsal-change BUILD=build/<base>
CHANGE=<file>` writes the rehearsal's change for a base, and
`make route-changes BUILD=build/<eco>` lists the nets that the router wired
anew.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make recovery` (the clock leaf recovery after the ECO), `make final`, `make handoff` (GDS, L-shaped LEF,
netlist, SPEF, SDC by mode, Liberty at SS and FF, in `build/.../handoff/`),
`make check-views` and `make check-views-selftest` (the views against the
final layout, and the same checks on views with a moved pin, an obstruction in
the notch and an arc 5 ps off), `make checks`, `make model`, `make clock-legs`,
`make correlation`, `make clock-network`, `make usage-map`, `make clock-picture`, `make spare-picture`,
`make leakage`, and the project's own checks beside sign-off:
`make scan-shift`, `make four-state`, `make equiv`, `make equiv-selftest`, `make skew`,
`make spare-check` and `make spare-check-selftest`. Set
`BUILD=` to a folder of your own; `build/` is meant to be a link to a cache
folder. The views are built, never committed.
