# Catamaran-CQI

Catamaran-CQI is the near-maximum-likelihood CQI estimation engine of a 5G
handset modem. For each precoder hypothesis it forms synthetic rank-2
transmissions over the measured channel, runs a candidate search in both layer
orderings to get max-log LLRs, turns them into bit-level mutual information
and maps that to subband and wideband CQI. The block is `cqi_engine`, one
flat ASAP7 hard macro in an L-shaped outline, clocked at 1.475 GHz (678 ps) at
SS with nine SRAM macros and three candidate lanes.
This is release 1.3: `make signoff` on a clean checkout of commit `0cfde67`
gives SIGNOFF PASS for the change's configuration and every own check
passes, and the sign-off command's release bars (`--release`) pass on the
same build. Release 1.3 adds CQI_CAP to CONFIG, which caps the reported CQI,
and revision 2 of ID, made in metal only on the base layers of release 1.2:
the rebuilt base matches a committed fingerprint of 1.2's, 81 spare cells
take the change, and only M2 to M7 and their vias differ from 1.2's masks.

<img src="runs/pictures/cqi_engine_small.png" width="320" alt="routed cqi_engine">

## Releases

| Release | Commit | Main figures (sign-off, SS unless stated) | Rebuild |
|---|---|---|---|
| 1.3 | `0cfde67` | CQI cap in metal only on 1.2's base; setup +17.1 ps, hold +6.1 ps at FF; 66.3 mW; drop 1.54%; 81 spares used, 1,200 free; masks M2 to M7 and V1 to V6 changed | `git checkout 0cfde67 && make signoff` |
| 1.2 | `cded0ce` | setup +24.4 ps, hold +6.0 ps at FF; clk insertion 245.9 ps (own report); 66.3 mW; clock network 3.60 mW at TT; drop 1.54%; 89,666 cells with 1,342 spares; SLVT 4.4% | `git checkout cded0ce && make signoff` |
| 1.1 | `60b9434` | setup +14.0 ps, hold +6.3 ps at FF; clk insertion 248.4 ps (own report); 66.3 mW; clock network 3.56 mW at TT; drop 1.54%; 87,599 cells; SLVT 7.8% | `git checkout 60b9434 && make signoff` |
| 1.0 | `153c8cd` | setup +1.9 ps, hold +8.0 ps at FF; clk insertion 343.3 ps; 67.2 mW; clock network 4.51 mW; drop 1.54%; 88,433 cells; SLVT 5.9% | `git checkout 153c8cd && make signoff` |

## Targets and results

Figures are from release 1.3: `make signoff RECORD=1` on a clean checkout of
commit `0cfde67` (build rel13b), which rebuilds release 1.2's base, checks it
against the committed fingerprint of 1.2's base layers, puts the CQI cap on
it in metal only and runs the whole `signoff run signoff/cqi_engine_cap.toml`
(SIGNOFF PASS, 29 checks pass, 5 not applicable, frozen judged) and the
project's own checks on the change's final layout; `signoff run --release` on
the same build gives SIGNOFF PASS (30 checks pass). The run record is
"Functional ECO of release 1.3" in `runs/`; for the base, "Spare cells of
release 1.2", "Metal-only ECO rehearsal", "Clock network of release 1.1" and
"Sign-off of release 1.0". `runs/signoff.csv`, which the sign-off command
writes under `--record`, holds the figures it recorded, the base's rows
(`cqi_engine`, release 1.2) and the change's (`cqi_engine-cap`).

Targets of release 1.3:

| Target | Required | Measured (rel13b) | Status |
|---|---|---|---|
| Sign-off of the change's configuration | SIGNOFF PASS; frozen judged; base layers, pins and outline unchanged | SIGNOFF PASS (29 pass); frozen: 0 changes on base layers, pins and outline; cells added 8 and removed 8, the 8 spare flops renamed as registers; moved 0, resized 0; 167 nets routed again; `--release` passes (30) | met |
| equiv: final netlist against the patched RTL's netlist | complete proof, no undecided point | sign-off equiv passes (6 of 6), 15,824 registers paired | met |
| Own proof: patched RTL's netlist against the patched RTL | passes; the faulty-input run ends as required | EQUIV PASS; faulty copy names `west_ret_idx[0][10]` (exit 2) | met |
| Scan shift | every chain, the new registers in theirs | 25 chains, 15,820 flops (8 new), 737 cycles | met |
| Setup at SS | at least +10 ps | +17.1 ps (1.2: +24.4 ps) | met |
| Hold, every corner and mode | at least 0 | +6.1 ps at FF, +22.6 ps at SS | met |
| Changed masks | layer by layer against 1.2's base; none below M1 | M2 to M7 and V1 to V6 differ (12 layers); M1 and all below it the same | met |
| Spares | used, free and worst reach left by kind | 81 used in 11 groups, 1,200 free; worst reach left 69.44 um (OAI22), per kind in the run record | reported |
| Base | rebuilt base matches 1.2's fingerprint before the change | 394,868 components match | met |
| Views | GDS, LEF, netlist, SPEF, Liberty SS/FF, SDC by mode, against the change's layout; LEF byte-identical to 1.2's | LEF checks pass and LEF byte-identical to the base's; Liberty within 0.48 ps (SS) and 0.44 ps (FF) over 939 arcs | met |

1.2's other figures, held on the change:

| Target | Required | Measured (rel13b) | Status |
|---|---|---|---|
| Mean insertion of clk at SS | at most 250 ps | 246.2 ps (own report; 245.9 ps in 1.2) | met |
| Clock network power at TT | at most 3.611 mW, without the registers' pins | 3.606 mW (own report; 3.601 mW in 1.2) | met |
| Port register skew | 5% of the period (sign-off); 30 ps (own check) | 11.5 ps (sign-off); 9.7 ps at SS, 8.6 ps at FF (own); clocks check passes | met |
| Workload power | at most 66.62 mW | 66.27 mW (66.25 mW in 1.2) | met |
| Static IR drop | within 3% per rail | 1.54% (10.8 mV) (SRAM power an estimate) | met |
| SLVT share | at most 25% of cells | 4.39% | met |
| Outline | fixed L, 216.0 um square, 118.26 um notch | die area 46,656 um2 (goal 46,655 to 46,657) | met |
| Throughput, draw excess | at most 2% over 32/L cycles per draw | -0.029% on the patched RTL and on the final netlist | met |
| Core clock, APB clock, port budgets | 678 ps at SS, 100 MHz APB, 270/340 ps and 4.5 ns budgets | met (sign-off slack, constraint and clocks checks) | met |
| Placed cells | about 85,000 | 89,666 without fill and taps, 1,342 of them spares | met |
| Utilization over the L | 63% at RTL freeze | 66.5% (own check) | reported |
| Standby leakage at TT | reported | 132.34 uW in the cells, 1.46 uW of it in the spares (132.4 in 1.2) | reported |
| Mutants and coverage | survivors get tests | 30 of 30 caught, 18 of 20 in control (2 shown equivalent); 99.94% lines, 99.73% branches, on the patched RTL | met |
| Metal-only ECO rehearsal, extended stage | whole sign-off passes, frozen judged | reh13 on a copy of rel12: SIGNOFF PASS (30 pass), frozen 0 changes on base layers, pins and outline, 116 nets routed again; scan shift and spare check pass; setup +24.4 ps, hold +5.9 ps, as reh12 | met |

Own checks on the change's final layout (`make signoff`): the fingerprint of
the rebuilt base and its self-test, the clock network report, scan shift
through all 25 chains, the four-state reset check of the patched RTL, its
synthesized netlist and the final netlist, the equivalence proof of the
patched RTL's netlist against the patched RTL and its run on a netlist with
one fault, port register skew at SS and FF, SLVT share, utilization over the
L, the floorplan and scan targets, the spare check in its after-change form
and its planted faults, the leakage report, the LEF and Liberty views against
the final layout, the LEF against the base's, the Liberty difference and the
mask comparison against the base and its self-test, the rerouted nets and the
spare picture: 26 of 26 pass.

The sign-off command's rtl check leaves about 1,350 of its compare points,
mostly the lanes' `s1_*` products, to its random runs; the project's proof of
the synthesized netlist against the RTL covers them by proof, and the
sign-off command's equiv check proves the final netlist against the
synthesized one with no point undecided.

Closed in release 1.3:

- CQI_CAP in CONFIG[19:16] and revision 2 of ID (interface specification,
  section Changes from release 1.2; design review, section Release 1.3),
  made in metal only on 81 spares of release 1.2's base, with its own
  sign-off configuration (`signoff/cqi_engine_cap.toml`) and the patches in
  `eco/`. `make` still rebuilds release 1.2's database.
- The metal-only ECO stage takes gates and registers onto named spares,
  joins a spare flop to a clock leaf and a scan chain, and reorders a
  chain's stretch; the 1.2 rehearsal passes with the extended stage (reh13).
- The spare check has an after-change form; the base fingerprint, the mask
  comparison and the Liberty difference are new own checks, each with a
  self-test or a planted fault.
- CI runs the CQI cap in the rehearsal's place. `.ci/run` with an empty
  HOME on a clean clone of `3c73efb` (the release's documentation) took
  24.6 minutes, with `signoff run --release` running beside it for its first
  14: 17 passed, 0 pending, 0 failed (ci13c). On `fe1f473`, which adds
  the check on `FLOW_HOME`, it took 20.5 minutes with the same result
  (ci13d).

What stays open, each in `signoff/pending` with its reason where it has a
row:

- `flow_final_drc` (tool row): the router leaves 136 markers between the 68
  channel pins and the notch, because it counts the outside of a
  non-rectangular die as an obstruction that each pin on the notch's edge
  touches. Sign-off's routing and drc checks read 0 violations and the kit's
  DRC deck finds none there (run record Routing to GDS, section Router
  markers at the notch). Tried again on the change's metal-only route
  (rel13 and rel13b): the router's check still gives 136 markers, 68 shorts
  and 68 end-of-line spacings.
- Every SRAM figure rests on typical-only views and is an estimate.
- After the change, 15,378 cells lie farther than 25 um from a free spare of
  some kind, worst 69.44 um to an OAI22; the 25 um bar binds the base as
  built (specification, section Spare cells and metal-only ECO).
- The useful skew on the 28 capture registers raises sign-off's clk skew
  from 47.9 to 85.9 ps; the clocks check passes, and the top sees it in the
  Liberty view's clock tree arcs.
- The spares need no `[[allow]]` entry: the structure check judges the
  block's ports, and an entry naming `spare_*` fails as matching no finding.
- Two review draws of the sign-off command's mutant check on the patched
  copy (`--only mutants --seed 2` and `--seed 3` on rel13b) left eight
  survivors that the release's draw did not, all in 1.2's logic. After the
  release the patched bench's cap run gained two checks, which catch two of
  them; four are argued equivalent by hand, and two (a divider overflow
  corner and one draw rotation bit) stay open, since their tests need newly
  generated cases (run record Mutant survivors, section Review draws of
  release 1.3). The release commit's bench is the one signed off; the
  current bench was judged by the sign-off command's design, bench,
  mutants, coverage and gatesim checks on rel13b's change: all pass, with bench 16 of 16, the gate-level runs 24
  of 24 and mutants 30 of 30 and 18 of 20.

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
placement; a gate that fails on negative slack of the final layout or router
markers that `signoff/pending` does not list; the sign-off command's early
check on the placed design; the spare check on the final layout; the
sign-off command's equiv check of the final netlist against the synthesized
one; and the metal-only ECO rehearsal on that build. The rehearsal's change
is written from the build (`make rehearsal-change`), because the cell names
follow each synthesis, and goes on a copy of it through routing
(`make metal-eco`), which the sign-off command's frozen and equiv checks and
the spare check's after-change form then judge. A step whose failure
`signoff/pending` lists by its key counts as pending. The last line counts
the steps that passed, were pending and failed. The rest of the rehearsal's
sign-off is left to `make signoff`.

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
against the layout, the base's fingerprint and its self-test, and the LEF
against release 1.3's (`make lef-compare`). Once the base's sign-off run has
finished, the metal-only ECO rehearsal runs beside those checks: its change
written from this base, the change on a copy in `build/signoff/rehearsal`,
the whole `signoff run signoff/cqi_engine_rehearsal.toml` on it (it must
pass with its frozen check judged), the spare check's after-change form and
the mask comparison against the base with its self-test. The driver prints
one line a check and fails where any one fails. It took about 40 minutes for
release 1.0, 48 for release 1.1 (rel11b), 69 for release 1.2 (rel12) and 67
for release 1.3 (rel13, base and change together), a quarter of an hour of it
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
