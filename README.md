# Catamaran-CQI

Catamaran-CQI is the near-maximum-likelihood CQI estimation engine of a 5G
handset modem. For each precoder hypothesis it forms synthetic rank-2
transmissions over the measured channel, runs a candidate search in both layer
orderings to get max-log LLRs, turns them into bit-level mutual information
and maps that to subband and wideband CQI. The block is `cqi_engine`, one
flat ASAP7 hard macro in an L-shaped outline, clocked at 1.6 GHz (625 ps) at
SS with nine SRAM macros and three candidate lanes.
This is release 2.0.1: release 2.0's layout, unchanged, with a mended
testbench and a power analysis. `make signoff` on a clean checkout of commit
`8c1c3e6` gives SIGNOFF PASS at 625 ps and every own check passes (rel201),
and its final layout and every hand-off view equal release 2.0's digest for
digest. Release 2.0 built the block anew from its RTL, which holds release
1.3's CQI cap, in release 1.3's outline and pins, so the top takes it in
1.3's place and may clock it at 678 ps or at 625 ps.

<img src="runs/pictures/cqi_engine_small.png" width="320" alt="routed cqi_engine">

## Releases

| Release | Commit | Main figures (sign-off, SS unless stated) | Rebuild |
|---|---|---|---|
| 2.0.1 | `8c1c3e6` | 2.0's layout (fingerprint and 12 view digests equal); testbench at exactly 625 ps with `pclk` free of `clk`, five new cases; 70.6 mW at 625 ps; release draw 30 of 30 and 18 of 20 | `git checkout 8c1c3e6 && make signoff` |
| 2.0 | `60d6519` | 625 ps; setup +12.5 ps, hold +6.9 ps at FF; clk insertion 238.1 ps (own report); 70.5 mW; clock network 3.77 mW at TT; drop 1.67%; 90,701 cells with 1,342 spares; SLVT 3.1%; leakage 122.7 uW at TT | `git checkout 60d6519 && make signoff` |
| 1.3 | `0cfde67` | CQI cap in metal only on 1.2's base; setup +17.1 ps, hold +6.1 ps at FF; 66.3 mW; drop 1.54%; 81 spares used, 1,200 free; masks M2 to M7 and V1 to V6 changed | `git checkout 0cfde67 && make signoff` |
| 1.2 | `cded0ce` | setup +24.4 ps, hold +6.0 ps at FF; clk insertion 245.9 ps (own report); 66.3 mW; clock network 3.60 mW at TT; drop 1.54%; 89,666 cells with 1,342 spares; SLVT 4.4% | `git checkout cded0ce && make signoff` |
| 1.1 | `60b9434` | setup +14.0 ps, hold +6.3 ps at FF; clk insertion 248.4 ps (own report); 66.3 mW; clock network 3.56 mW at TT; drop 1.54%; 87,599 cells; SLVT 7.8% | `git checkout 60b9434 && make signoff` |
| 1.0 | `153c8cd` | setup +1.9 ps, hold +8.0 ps at FF; clk insertion 343.3 ps; 67.2 mW; clock network 4.51 mW; drop 1.54%; 88,433 cells; SLVT 5.9% | `git checkout 153c8cd && make signoff` |

Releases 1.0 to 1.3 are judged at 678 ps by their own commits. Their rebuild
failed only its lock check under release 2.0's lock, which held 2.0's bench;
it was not run again for 2.0.1.

## Targets and results

Figures are from release 2.0.1. `make signoff RECORD=1` on a clean checkout
of commit `8c1c3e6` (build rel201, 85 minutes) passes every line,
30 of 30. The run builds the block from synthesis to its hand-off views,
runs the whole `signoff run signoff/cqi_engine.toml` (SIGNOFF PASS, 28 checks
pass, 6 not applicable) and every own check on the final layout, and then the
metal-only ECO rehearsal on a copy of it. `signoff run --release` on the
same build gives SIGNOFF PASS (29 checks pass, record 16 of 16). The layout is
release 2.0's: the base matches 2.0's committed fingerprint, and the final
DEF, netlist, SPEF, GDS and every hand-off view equal those of the release
run of `60d6519` (rel20b) by digest, so the layout figures below are 2.0's
as well. The run records are "Testbench of release 2.0.1", "Power of release
2.0" and "Speed grade of release 2.0" in `runs/`. `runs/signoff.csv`, which
the sign-off command writes under `--record`, holds the figures it recorded.

| Target | Required | Measured (rel201) | Status |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, and `--release` | SIGNOFF PASS (28 pass); `--release` SIGNOFF PASS (29 pass) | met |
| Core clock | goal `period_ns` at most 0.625 (the locked 678 ps is the longest allowed) | 0.625 ns | met |
| Setup at SS in func | at least 0 | +12.5 ps (t625a before the Vt recovery: +21.0 ps) | met |
| Hold, every corner and mode | at least 0 | +6.9 ps at FF, +21.9 ps at SS, +13.3 ps at TT | met |
| Shift mode | passes; scan shift through every chain (own check) | setup +2.13 ns at SS; 25 chains, 15,820 flops, 736 cycles at 200 MHz | met |
| Port budgets | 270/340 ps and 4.5 ns, absolute, as locked | met (sign-off slack, sdc and constraint checks) | met |
| Port register skew | 30 ps (own check); sign-off's clocks check | 11.8 ps at SS, 12.4 ps at FF (own); 17.3 ps (sign-off); clocks check passes | met |
| Mean insertion of clk at SS | at most 250 ps (own report) | 238.1 ps | met |
| Clock network power at TT at 625 ps | at most 3.92 mW, without the registers' pins (own report) | 3.772 mW (2.0, at 626 ps: 3.773 mW) | met |
| Workload power at 625 ps | goal `power_mw` at most 72.6 | 70.60 mW with the workload at exactly 625 ps (2.0's run at 626 ps: 70.52 mW); SRAM power an estimate | met |
| Power analysis | by unit, class, register group and memory, each part and class within 0.5% of sign-off (own report) | every part and class within 0.001%; gating candidates: memory clocks 34.5 mW, finer register gates 10.5 mW, data gating 0.04 mW | met |
| SLVT share | at most 25% of cells, by unit (own check) | 3.12% (2,832 of 90,701); per unit 0% to 4.1%, clock tree 22.3% | met |
| Standby leakage at TT | reported, by unit and by Vt (own report) | 122.74 uW in the cells, 27.15 uW of it in SLVT (1.2: 132.35 uW; first 625 ps layout: 181.98 uW) | reported |
| Static IR drop | within 3% per rail | 1.67% (11.7 mV) | met |
| Draw excess | at most 2% on the RTL and the final netlist | -0.029% on both | met |
| Own equivalence proof | passes; the faulty-input run ends as before | EQUIV PASS; faulty copy names `west_ret_idx[0][18]` (exit 2) | met |
| Sign-off equiv and four-state check | pass | equiv 6 of 6; four-state 6 of 6 runs (RTL, synthesized and final netlists) | met |
| Testbench clocks | `clk` at the design's period, `pclk` never locked to it | `clk` 625 ps exactly; `pclk` 10.016 ns, gaps 0.5 to 624.5 ps in every reset run; every early START search finds its edge | met |
| Bench time | all 12 runs under 40 s | 7.26 s | met |
| Mutants | at the check's bars | release draw 30 of 30 design (bar 26), 18 of 20 control (bar 14) at 625 ps, and the same at 678 ps (m201_678); review draws 2 to 5 at the bars, every survivor caught or argued equivalent | met |
| Coverage | sign-off's bars | 99.94% of lines, 99.73% of branches | met |
| Same layout as 2.0 | base fingerprint and views equal 2.0's | 379,733 components match 2.0's fingerprint; 12 of 12 digests equal rel20b's; Liberty 0 of 480 arcs changed at SS and FF | met |
| Die goal | locked | 46,656 um2 (goal 46,655 to 46,657) | met |
| Utilization over the L | reported | 67.0% (own check) | reported |
| LEF against release 1.3's | outline and pins identical; obstruction differences named | outline and 242 pins identical, obstructions identical on all 20 layers; the LEF is byte for byte 1.3's (cmp) | met |
| Spare plan of 1.2 | 1 to 2% of placed cells, complete groups, tied, off chain, 25 um reach of every kind | 1,342 spares in 61 groups, 1.48% of 90,710 placed cells, worst reach 23.98 um; planted faults caught | met |
| 1.2 rehearsal on 2.0's base | sign-off passes with frozen judged | rel201: the change written from rel201 (17 cells moved, one buffer), routed in metal only (18 edits, 71 nets); SIGNOFF PASS (29 pass), frozen 3 of 3, equiv 6 of 6, setup +12.1 ps, hold +6.9 ps; masks M2 to M7 and V1 to V6 only | met |
| Views | GDS, LEF, netlist, SPEF, Liberty SS/FF, SDC by mode, against the final layout | LEF checks pass; Liberty within 0.55 ps (SS) and 0.44 ps (FF) over 939 arcs | met |
| Router markers | only the notch's, under its `tool:` row | 136, the notch's | open (`tool:` row) |
| Placed cells | about 85,000 | 90,701 without fill and taps, 1,342 of them spares (synthesis 79,402) | met |

Own checks on the final layout (`make signoff`): the clock network report
against its targets, scan shift through all 25 chains, the four-state reset
check of the RTL and both netlists, the equivalence proof and its
faulty-input run, port register skew at SS and FF, SLVT share, utilization
over the L, the floorplan and scan targets, the spare check and its planted
faults, the leakage report, the LEF and Liberty views against the layout, the
base's fingerprint and its self-test, the LEF against release 1.3's and its
self-test, release 2.0's fingerprint (for 2.0.1 alone), the power report,
and the rehearsal's change, metal-only route, whole sign-off, spare check and
mask comparison with its self-test: 30 of 30 pass in rel201.

The sign-off command's rtl check leaves part of its compare points, mostly
the lanes' `s1_*` products, to its random runs; the project's proof of the
synthesized netlist against the RTL covers them by proof, and the sign-off
command's equiv check proves the final netlist against the synthesized one
with no point undecided.

Closed in release 2.0.1 (run record Testbench of release 2.0.1):

- The testbench runs `clk` at exactly its period (a 100 fs step; 2.0's ran
  at 626 ps), and `pclk` at 10.016 ns, which slips 16 ps a period against
  `clk`, so every reset run meets every phase and prints the gaps it met. The
  early START search fails where 2.0's fell back.
- Mutant 11 of the release draw was traced: no START within the
  specification reaches the MI unit ahead of its stray result at 625 ps, so
  it cannot be seen at that period. `reset_core` repeats its draw-period part
  at 678 ps, the block's other specified period, where it is caught. The
  release draw catches 30 of 30 design mutants at 625 ps and at 678 ps.
- Five new generated cases catch the divider overflow corner (seed 2's
  mutant 90), the draw rotation bit (seed 3's mutant 27) and two survivors of
  the new review draws 4 and 5. The other ten survivors of the review draws 2
  to 5 are argued equivalent in the run record.
- `make power-report` splits sign-off's workload power by unit, class,
  register group and memory and lists the gating candidates (run record
  Power of release 2.0). The nine SRAM clock pins draw 38.7 mW whether
  accessed or not, which makes gating of the memories' clocks the largest
  candidate, 34.5 mW.
- CI runs the new bench in its bench, mutants and coverage steps, and holds
  its layout to 2.0's fingerprint. `.ci/run` with an empty HOME on a clean
  clone of `7c7be1c` took 19.2 minutes: 14 passed, 0 pending, 0 failed
  (ci201).

Closed in release 2.0:

- The CQI cap and ID revision 2 of release 1.3 stand in the RTL, the model
  and the testbench; the cap's patches, change file, fingerprint of 1.2's base
  and sign-off configuration stay at release 1.3's commit. The functional
  baseline at 678 ps passed lock, design, bench, mutants (30 of 30, 18 of 20)
  and coverage before any speed work.
- The block closes at 625 ps at SS from its first run, with no RTL change
  (specification, section Speed grade of release 2.0; design review, section
  Release 2.0). A threshold voltage recovery stage turns SLVT logic cells
  back into LVT wherever their paths keep the routed repair's aim, which took
  SLVT from 12.7% to 3.1% of the cells and standby leakage from 182 to
  123 uW; the clock leaf recovery may take 7 ps of insertion, which keeps the
  clock network 3.8% under its bar.
- The rehearsal's change is written from the base in hand, and the base's
  fingerprint from the build in hand; 2.0's base fingerprint is committed for
  the next metal-only change.
- CI runs the flow at 625 ps and the rehearsal on its build in the CQI cap's
  place. `.ci/run` with an empty HOME on a clean clone of `bfea409` took
  24.5 minutes: 13 passed, 0 pending, 0 failed (ci20).

What stays open, each in `signoff/pending` with its reason where it has a
row:

- `flow_final_drc` (tool row): the router leaves 136 markers between the 68
  channel pins and the notch, because it counts the outside of a
  non-rectangular die as an obstruction that each pin on the notch's edge
  touches. Sign-off's routing and drc checks read 0 violations and the kit's
  DRC deck finds none there (run record Routing to GDS, section Router
  markers at the notch). Tried again on 2.0.1's route (rel201), which is
  2.0's: the router's check still gives 136 markers.
- Every SRAM figure rests on typical-only views and is an estimate.
- Mutant 11 of the release draw is unobservable at 625 ps and caught only
  by the bench's part at 678 ps, where the START leads the stray result by
  one cycle (run record Testbench of release 2.0.1, section Mutant 11).
- Ten survivors of the review draws 2 to 5 are argued equivalent by hand,
  not proved; port checksums over all runs support six of them.
- Design review rows 27 (hold buffers on `m_rpt_tready`'s fanout), 28 (the
  final stage report on the ECO's constraint copy) and 30 (the memories'
  clock lead at FF, and bank 1's tap) change the flow or the layout and are
  left to the next base release; 2.0.1 keeps 2.0's layout.
- The setup margin is the Vt recovery's aim of 14 ps in the flow, which
  sign-off's extraction reads as +12.5 ps; the first layout at 625 ps had
  +21.0 ps with four times the SLVT.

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
`.ci/run` stops at once, and fails, where `FLOW_HOME` is unset or names no
folder with the ASAP7 platform (a clean clone run with no environment at all
failed in 12 of 17 steps on it, ci13c's first attempt).

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the model's self-checks; the sign-off command on the lock, the design
description, the testbench, mutants and coverage; synthesis, then beside the
layout the equivalence proof of the synthesized netlist against the RTL and
its run on a netlist with one fault; the full-size flow through the timing
ECO and finishing, with the floorplan, scan and spare targets after
placement; a gate on the final layout that fails on negative slack or on any
marker of the router's own check of the final database other than those at
the notch pins, which pass only under their row in `signoff/pending` and at
its figure (`make final-gate`), and that gate's run on copies of the marker
report with one planted fault each (`make final-gate-selftest`, a few
seconds); the sign-off command's early check on the placed design; the
spare check on the final layout; the check of the final placement against
release 2.0's fingerprint; the sign-off command's equiv check of the final
netlist against the synthesized one; and the metal-only ECO rehearsal on
that build. The rehearsal's change
is written from the build (`make rehearsal-change`), because the cell names
follow each synthesis, and goes on a copy of it through routing
(`make metal-eco`), which the router marker gate, the sign-off command's
frozen and equiv checks and the spare check's after-change form then judge.
A step whose failure `signoff/pending` lists by its key counts as pending.
The last line counts the steps that passed, were pending and failed. The
rest of the rehearsal's sign-off is left to `make signoff`.

The whole sign-off, from a clean checkout, is

    make signoff RECORD=1

It rebuilds synthesis, layout, the ECO stage, finishing and the hand-off views
in `build/signoff` (`SIGNOFF_BUILD=` moves it), runs `signoff run
signoff/cqi_engine.toml` on them, then every own check on the final layout:
the clock network report against its insertion and power targets, scan
shift, the four-state reset check of the RTL and both netlists, the
equivalence proof and its faulty-input run, port register skew at SS and FF,
SLVT share, utilization over the L, the floorplan and scan targets, the spare
check and its planted faults, the leakage report, the LEF and Liberty views
against the layout, the base's fingerprint, its check against release 2.0's
(`make base-fingerprint-check`, for 2.0.1 alone) and its self-test, the LEF
against release 1.3's (`make lef-compare`), and the power report
(`make power-report`). Once the base's sign-off run has
finished, the metal-only ECO rehearsal runs beside those checks: its change
written from this base, the change on a copy in `build/signoff/rehearsal`,
the whole `signoff run signoff/cqi_engine_rehearsal.toml` on it (it must
pass with its frozen check judged), the spare check's after-change form and
the mask comparison against the base with its self-test. The driver prints
one line a check and fails where any one fails. It took about 40 minutes for
release 1.0, 48 for release 1.1 (rel11b), 69 for release 1.2 (rel12), 67
for release 1.3 (rel13, base and change together), 88 for release 2.0
(rel20, base and rehearsal) and 85 for release 2.0.1 (rel201), a quarter of an hour of it
in the equivalence proof's run on a netlist with one fault.

An older release is judged by its own commit (`git checkout <commit> && make signoff`), and such a rebuild now fails only its lock check, because the locked bench is release 2.0's.

A metal-only change on a finished base is

    make metal-eco BASE=build/<base> CHANGE=<change file> BUILD=build/<eco>

which writes the ECO build's database, DEF, GDS, netlist and SPEF and a
change record; `signoff run signoff/cqi_engine_rehearsal.toml -D
build=build/<eco>` judges it against the base (specification, section Spare
cells and metal-only ECO). `make rehearsal-change BUILD=build/<base>
CHANGE=<file>` writes the rehearsal's change for a base, and
`make route-changes BUILD=build/<eco>` lists the nets that the router wired
anew. `make mask-compare BASE=build/<base> BUILD=build/<eco>` compares the
ECO build's GDS with the base's layer by layer and fails where a layer below
M1 differs, and `make mask-compare-selftest` with the same folders plants
shapes in copies of the base's GDS. `make base-fingerprint BUILD=build/<base>`
writes the fingerprint of a base's final placement to its `checks/` folder
and, where `BASE_FINGERPRINT=` names a committed fingerprint, checks the base
against it; `make base-fingerprint-selftest` runs that check on copies with
planted faults. `runs/rehearsal_change.txt` is the change of release 1.2's
rehearsal, kept as its record; it names cells of 1.2's netlist and is no
longer applied.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make recovery` (the clock leaf recovery after the ECO), `make vt-recovery`
(SLVT logic cells back to LVT where their paths keep the routed repair's aim), `make final`, `make handoff` (GDS, L-shaped LEF,
netlist, SPEF, SDC by mode, Liberty at SS and FF, in `build/.../handoff/`),
`make check-views` and `make check-views-selftest` (the views against the
final layout, and the same checks on views with a moved pin, an obstruction in
the notch and an arc 5 ps off), `make checks`, `make model`, `make clock-legs`,
`make correlation`, `make clock-network`, `make usage-map`, `make clock-picture`, `make spare-picture`,
`make leakage` (by Vt and by unit), `make liberty-diff BASE=build/<earlier>` (the
timing views against an earlier build's, arc by arc), `make view-digests
BASE=build/<earlier>` (the final layout and every hand-off view against an
earlier build's, by digest), `make power-report` (sign-off's workload power
of a finished build by unit, class, register group and memory, with the
gating candidates), `make lef-compare` and
`make lef-compare-selftest`, and the project's own checks beside sign-off:
`make scan-shift`, `make four-state`, `make equiv`, `make equiv-selftest`, `make skew`,
`make spare-check` and `make spare-check-selftest`. Set
`BUILD=` to a folder of your own; `build/` is meant to be a link to a cache
folder. The views are built, never committed.
