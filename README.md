# Catamaran-CQI

Catamaran-CQI is the near-maximum-likelihood CQI estimation engine of a 5G
handset modem. For each precoder hypothesis it forms synthetic rank-2
transmissions over the measured channel, runs a candidate search in both layer
orderings to get max-log LLRs, turns them into bit-level mutual information
and maps that to subband and wideband CQI. The block is `cqi_engine`, one
flat ASAP7 hard macro in an L-shaped outline, clocked at 1.475 GHz (678 ps) at
SS with nine SRAM macros and three candidate lanes.
This is release 1.1: `make signoff` on a clean checkout of commit `60b9434`
gives SIGNOFF PASS and every own check passes, and the sign-off command's
release bars (`--release`) pass on the same build. Release 1.1 rebuilds the
clock network of release 1.0 on the same netlist and placement.

<img src="runs/pictures/cqi_engine_small.png" width="320" alt="routed cqi_engine">

## Releases

| Release | Commit | Main figures (sign-off, SS unless stated) | Rebuild |
|---|---|---|---|
| 1.1 | `60b9434` | setup +14.0 ps, hold +6.3 ps at FF; clk insertion 248.4 ps (own report); 66.3 mW; clock network 3.56 mW at TT; drop 1.54%; 87,599 cells; SLVT 7.8% | `git checkout 60b9434 && make signoff` |
| 1.0 | `153c8cd` | setup +1.9 ps, hold +8.0 ps at FF; clk insertion 343.3 ps; 67.2 mW; clock network 4.51 mW; drop 1.54%; 88,433 cells; SLVT 5.9% | `git checkout 153c8cd && make signoff` |

## Targets and results

Figures are from release 1.1: `make signoff RECORD=1` on a clean checkout of
commit `60b9434` (build rel11b), with the whole `signoff run` in it (SIGNOFF
PASS, 28 checks pass, 6 not applicable) and the project's own checks on the
final layout. A first build of 1.1 from `d8f9192` (rel11) had the same
placement and wires and missed the clock power target; the run record tells
how rel11b met it. The run records are "Clock network of release 1.1" and, for the
checks that 1.1 did not change, "Sign-off of release 1.0" in `runs/`;
`runs/signoff.csv`, which the sign-off command writes under `--record`, holds
the figures it recorded.

| Target | Required | Measured (rel11b) | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 678 ps, 20 ps uncertainty, 5% OCV; +10 ps for release 1.1 | worst slack +14.0 ps, func; +161.5 ps at FF | met |
| Hold at SS and FF, every mode | >= 0, 8 ps uncertainty | +6.3 ps at FF, +19.7 ps at SS | met |
| Mean insertion of clk at SS | at most 250 ps (release 1.1) | 248.4 ps (own report; 343.3 ps in 1.0) | met |
| Clock network power at TT | 20% below 1.0's 4.51 mW | 3.56 mW, -21.1% (own report) | met |
| Workload power | not above 1.0's 67.24 mW | 66.29 mW | met |
| APB clock | 100 MHz, asynchronous | met (sign-off, both modes) | met |
| Port budgets | 270 ps channel, 340 ps report, 4.5 ns APB | met (sign-off slack and constraint checks) | met |
| Port register skew | 5% of the period (sign-off); 30 ps (own check) | 18.9 ps (sign-off); 17.2 ps at SS, 18.2 ps at FF (own) | met |
| SLVT share | at most 25% of cells | 7.8% | met |
| Placed cells | about 85,000 | 87,599 without fill and taps (78,595 synthesized) | met |
| Outline | fixed L, 216.0 um square, 118.26 um notch | die area 46,656 um2 (goal 46,655 to 46,657) | met |
| Utilization over the L | 63% at RTL freeze | 65.9% routed (own check) | met |
| Static IR drop | within 3% per rail | 1.54% (10.8 mV) at 66.3 mW on the workload (SRAM power an estimate) | met |
| Throughput, draw excess | at most 2% over 32/L cycles per draw | -0.029% on the RTL and on the final netlist | met |
| Mutants and coverage | survivors get tests | 30 of 30 caught, 18 of 20 in control (2 shown equivalent); 99.94% lines, 99.73% branches | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

Own checks on the final layout of rel11b (`make signoff`): the clock network
report, scan shift through all 25 chains, the four-state reset check of the
RTL, the synthesized and the final netlist, the equivalence proofs (the
synthesized netlist against the RTL, the final netlist against the
synthesized one) and their self-test on a netlist with one fault, port
register skew at SS and FF, SLVT share, utilization over the L, the floorplan
and scan targets, and the LEF and Liberty views against the final layout:
15 of 15 pass.

Closed in release 1.1 (run record Clock network of release 1.1):

- Clock network power: a leaf recovery stage after the timing ECO turns 340
  SLVT leaf buffers whose registers keep their margins into their LVT twins,
  of the same footprint, which took the network from 3.79 mW (rel11) to
  3.56 mW within 3.5 ps of mean insertion.
- The project's own equivalence proof: the direct proof of the final netlist
  against the RTL found no relation between the registers once the QR unit's
  clock gate had a copy; the final netlist is now proved against the
  synthesized one with the registers paired, and the copies of a clock gate
  taken to power up alike, which the verdict names.
- CI time: `.ci/run` with an empty environment on a clean clone of `3d763b1`
  took 17.0 minutes (7 passed, 0 pending, 0 failed), within its 30-minute
  aim; the equivalence proofs now take about 3 minutes of it.

What stays open, each in `signoff/pending` with its reason:

- `flow_final_drc`: the router leaves 136 markers between the 68 channel pins
  and the notch, because it counts the outside of a non-rectangular die as an
  obstruction that each pin on the notch's edge touches. Sign-off's routing
  check reads 0 violations and the kit's DRC deck finds none there (a tool
  row; run record Routing to GDS, section Router markers at the notch).
- Every SRAM figure rests on typical-only views and is an estimate.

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
synthesis through the timing ECO and finishing, with the floorplan and scan
targets check after placement; a gate that fails on negative slack of the
final layout or router markers that `signoff/pending` does not list; the
sign-off command's early check on the placed design; the equivalence proofs
of the synthesized netlist against the RTL and of the final netlist against
the synthesized one; and their self-test on a netlist with one fault. A step
whose failure `signoff/pending` lists by its key counts as pending. The last
line counts the steps that passed, were pending and failed.

The whole sign-off, from a clean checkout, is

    make signoff RECORD=1

It rebuilds synthesis, layout, the ECO stage, finishing and the hand-off views
in `build/signoff` (`SIGNOFF_BUILD=` moves it), runs `signoff run` on that
build, then every own check on the final layout, and prints one line a check;
it fails where any one fails. It took about 40 minutes for release 1.0 and
48 for release 1.1 (rel11b).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make recovery` (the clock leaf recovery after the ECO), `make final`, `make handoff` (GDS, L-shaped LEF,
netlist, SPEF, SDC by mode, Liberty at SS and FF, in `build/.../handoff/`),
`make check-views` and `make check-views-selftest` (the views against the
final layout, and the same checks on views with a moved pin, an obstruction in
the notch and an arc 5 ps off), `make checks`, `make model`, `make clock-legs`,
`make correlation`, `make clock-network`, `make usage-map`, `make clock-picture`, and the project's own checks beside sign-off:
`make scan-shift`, `make four-state`, `make equiv`, `make equiv-selftest` and `make skew`. Set
`BUILD=` to a folder of your own; `build/` is meant to be a link to a cache
folder. The views are built, never committed.
