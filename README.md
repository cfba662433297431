# Catamaran-CQI

Catamaran-CQI is the near-maximum-likelihood CQI estimation engine of a 5G
handset modem. For each precoder hypothesis it forms synthetic rank-2
transmissions over the measured channel, runs a candidate search in both layer
orderings to get max-log LLRs, turns them into bit-level mutual information
and maps that to subband and wideband CQI. The block is `cqi_engine`, one
flat ASAP7 hard macro in an L-shaped outline, clocked at 1.6 GHz (625 ps) at
SS with nine SRAM macros and three candidate lanes.
This is release 2.4: release 2.3's RTL, in which the QR unit gives each
column of the channel its own noise floor, laid out anew at 625 ps in
release 1.3's outline and pins with a clock tree that meets the block's
own targets again. `make signoff` on a clean checkout gives SIGNOFF PASS at
625 ps and every own check passes (rel24), so release 2.4 is signed off.
The top takes it in 2.3's place with no change at its ports (integration
notes, section Changes for the top against release 2.3).

<img src="runs/pictures/cqi_engine_small.png" width="320" alt="routed cqi_engine">

## Releases

| Release | Commit | Main figures (sign-off, SS unless stated) | Rebuild |
|---|---|---|---|
| 2.4 | `93fc819` | 2.3's RTL with a new clock tree (QR gate in four, leaf slew 46 ps); setup +14.0 ps, hold +5.9 ps at FF; clk insertion 249.8 ps (own report); 71.12 mW; clock network 3.79 mW at TT; drop 1.66%; 91,583 cells with 1,342 spares; SLVT 5.1%; leakage 140.4 uW at TT | `git checkout 93fc819 && make signoff` |
| 2.3 | `6987e00` | a noise floor per column in the QR unit; new layout at 625 ps; setup +17.4 ps, hold +7.5 ps at FF; clk insertion 261.3 ps (own report, target 250 ps missed); 71.34 mW; clock network 4.04 mW at TT (target 3.92 mW missed); drop 1.66%; 90,485 cells with 1,342 spares; SLVT 4.6%; leakage 133.6 uW at TT | `git checkout 6987e00 && make signoff` |
| 2.2 | `8cd4f97` | START race of a short core reset mended; new layout at 625 ps; setup +14.3 ps, hold +8.3 ps at FF; clk insertion 241.3 ps (own report); 70.95 mW; clock network 3.75 mW at TT; drop 1.65%; 91,100 cells with 1,342 spares; SLVT 3.3%; leakage 125.7 uW at TT | `git checkout 8cd4f97 && make signoff` |
| 2.1 | `72aa59c` | three mends of function; new layout at 625 ps; setup +14.2 ps, hold +8.8 ps at FF; clk insertion 242.2 ps (own report); 71.0 mW; clock network 3.84 mW at TT; drop 1.66%; 92,705 cells with 1,342 spares; SLVT 1.7%; leakage 116.4 uW at TT | `git checkout 72aa59c && make signoff` |
| 2.0.1 | `8c1c3e6` | 2.0's layout (fingerprint and 12 view digests equal); testbench at exactly 625 ps with `pclk` free of `clk`, five new cases; 70.6 mW at 625 ps; release draw 30 of 30 and 18 of 20 | `git checkout 8c1c3e6 && make signoff` |
| 2.0 | `60d6519` | 625 ps; setup +12.5 ps, hold +6.9 ps at FF; clk insertion 238.1 ps (own report); 70.5 mW; clock network 3.77 mW at TT; drop 1.67%; 90,701 cells with 1,342 spares; SLVT 3.1%; leakage 122.7 uW at TT | `git checkout 60d6519 && make signoff` |
| 1.3 | `0cfde67` | CQI cap in metal only on 1.2's base; setup +17.1 ps, hold +6.1 ps at FF; 66.3 mW; drop 1.54%; 81 spares used, 1,200 free; masks M2 to M7 and V1 to V6 changed | `git checkout 0cfde67 && make signoff` |
| 1.2 | `cded0ce` | setup +24.4 ps, hold +6.0 ps at FF; clk insertion 245.9 ps (own report); 66.3 mW; clock network 3.60 mW at TT; drop 1.54%; 89,666 cells with 1,342 spares; SLVT 4.4% | `git checkout cded0ce && make signoff` |
| 1.1 | `60b9434` | setup +14.0 ps, hold +6.3 ps at FF; clk insertion 248.4 ps (own report); 66.3 mW; clock network 3.56 mW at TT; drop 1.54%; 87,599 cells; SLVT 7.8% | `git checkout 60b9434 && make signoff` |
| 1.0 | `153c8cd` | setup +1.9 ps, hold +8.0 ps at FF; clk insertion 343.3 ps; 67.2 mW; clock network 4.51 mW; drop 1.54%; 88,433 cells; SLVT 5.9% | `git checkout 153c8cd && make signoff` |

Releases 1.0 to 1.3 are judged at 678 ps by their own commits. Their rebuild
failed only its lock check under release 2.0's lock, which held 2.0's bench;
it was not run again for 2.0.1, 2.1, 2.2, 2.3 or 2.4. Releases 2.0 and 2.0.1 are
judged by their own commits too; their cases hold the formats that release
2.1 mends.

## Targets and results

Figures are from release 2.4. `make signoff RECORD=1` on a clean checkout
of commit `93fc819` (build rel24, 167 minutes) passes all 29 of its
lines. The run builds the block from synthesis to its hand-off views, runs
the whole `signoff run signoff/cqi_engine.toml` (SIGNOFF PASS, 28 checks
pass, 6 not applicable) and every own check on the final layout, and then
the metal-only ECO rehearsal on a copy of it. `signoff run --release` on
the same build gives SIGNOFF PASS (29 checks pass, record 16 of 16) in 48 minutes. Release 2.4 is commit `93fc819`. The
commits after it change documents, the runs table and run records,
pictures and `runs/signoff.csv` (recorded by that run); none of them
changes what synthesis, the layout or the sign-off command's checks read.
The run record is "Release 2.4" in `runs/`. `runs/signoff.csv`, which the
sign-off command writes under `--record`, holds the figures it recorded.

| Target | Required | Measured (rel24) | Status |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, and `--release` | SIGNOFF PASS (28 pass); `--release` SIGNOFF PASS (29 pass, record 16 of 16) | met |
| Core clock | goal `period_ns` at most 0.625 (the locked 678 ps is the longest allowed) | 0.625 ns | met |
| Setup at SS in func | at least 0 | +14.0 ps (worst `g_lane[0].u_lane.s5_t_i[9]` to `g_lane[0].u_lane.s6_e1_i[0]`, in a lane) | met |
| Hold, every corner and mode | at least 0 | +5.9 ps at FF, +24.2 ps at SS, +15.3 ps at TT | met |
| Shift mode | passes; scan shift through every chain (own check) | setup +2.13 ns at SS; 25 chains, 16,253 flops, 754 cycles at 200 MHz | met |
| Port budgets | 270/340 ps and 4.5 ns, absolute, as locked | met (sign-off slack, sdc and constraint checks) | met |
| Port register skew | 30 ps (own check); sign-off's clocks check | 26.0 ps at SS, 24.1 ps at FF (own; 13.8 and 10.4 ps on rel23); 22.2 ps of 31.25 ps (sign-off, 159 port registers); clocks check passes | met |
| Mean insertion of clk at SS | at most 250 ps (own report) | 249.8 ps (2.3: 261.3 ps, 2.2: 241.3 ps) | met |
| Clock network power at TT at 625 ps | at most 3.92 mW, without the registers' pins (own report) | 3.790 mW (2.3: 4.035 mW, 2.2: 3.754 mW) | met |
| Workload power at 625 ps | goal `power_mw` at most 72.6 | 71.12 mW (56.28 internal, 6.80 switching, 1.34 leakage, 6.70 fixed); SRAM power an estimate | met |
| Power analysis | by unit, class, register group and memory, each part and class within 0.5% of sign-off (own report) | every part, class and the total within 0.5% (total 71.119 mW in both); gating candidates: memory clocks 34.5 mW, finer register gates 10.8 mW, data gating 0.04 mW | met |
| SLVT share | at most 25% of cells, by unit (own check) | 5.13% (4,702 of 91,583); per unit 0% to 7.4%, clock tree 53.3% | met |
| Standby leakage at TT | reported, by unit and by Vt (own report) | 140.41 uW in the cells, 45.20 uW of it in SLVT (2.3: 133.63 uW); the clock tree keeps 464 SLVT cells against 182 (+4.5 uW), and 6,762 hold buffers against 5,698 add 1.0 uW | reported |
| Static IR drop | within 3% per rail | 1.66% (11.6 mV) on VDD, 1.61% on VSS | met |
| Draw excess | at most 2% on the RTL and the final netlist | -0.029% on both | met |
| Own equivalence proof | passes with the reference's unknowns taken strictly; the faulty-input run must fail | EQUIV PASS under `golden_x: free`; faulty copy (fault on `u_apb.prdata_q[1]`) not equivalent, the register named (exit 1) | met |
| Sign-off equiv and four-state check | pass | equiv 6 of 6; four-state 6 of 6 runs (RTL, synthesized and final netlists) | met |
| MI over the input range | within 0.02 of exhaustive max-log, never falling as N falls, on Rayleigh and full-scale channels and on orthogonal and Rayleigh layers 10, 20 and 30 dB apart (8 channels each; the Rayleigh columns 20 and 30 dB apart lie at \|cos\| 0.75 or less at 64QAM and 256QAM, inside the specification's bound on correlated layers of unequal strength); within 0.04 and never falling on columns of equal strength at \|cos\| 0.95 (model check `mi_range`); no format saturates (model check `formats`) | largest difference 0.0178 (256QAM, Rayleigh layers 30 dB apart, where no floor binds), 0.0043 on equal Rayleigh layers, 0.034 at \|cos\| 0.95 (64QAM); no fall; with one floor for both columns 10 of the 24 rows of unequal layers fail, up to 0.32; no saturation in 2,048 draws at the edges of the range | met |
| Layers of unequal strength in the testbench | the weaker layer keeps its own SNR | case `unequal` and the unequal-layer sweep pass (on 2.2's RTL: 4 words of `unequal` and 70 of the sweep's reports differ) | met |
| Framing | no beat after a framing-error beat | `framing`: 62 cases, 0 failed (34 failed on 2.0's RTL) | met |
| START and TBL_CMD under a core reset | `apb_pslverr` only with no report started | `reset_sweep`: 143 points each for START, table write and read at 625 ps, and 111 START points of 30.048 ns resets at 678 ps around the setup edge, 0 broke the rule (19 of the 111 failed on 2.1's RTL, 14 of the 143 START points on 2.0's) | met |
| Testbench clocks | `clk` at the design's period, `pclk` never locked to it | `clk` 625 ps exactly; `pclk` 10.016 ns | met |
| Bench time | all 12 runs under 40 s | 22.8 s (sign-off's figure on rel24, beside the layout's checks) | met |
| Mutants | at the check's bars | release draw 30 of 30 design (bar 26), 18 of 20 control (bar 14) | met |
| Coverage | sign-off's bars | 99.94% of lines, 99.74% of branches (bars 90%) | met |
| Die goal | locked | 46,656 um2 (goal 46,655 to 46,657) | met |
| Utilization over the L | reported | 67.7% (own check) | reported |
| LEF against release 1.3's | outline and pins identical; obstruction differences named | outline and 242 pins identical, obstructions identical on all 20 layers | met |
| Spare plan of 1.2 | 1 to 2% of placed cells, complete groups, tied, off chain, 25 um reach of every kind | 1,342 spares in 61 groups, 1.47% of 91,592 placed cells with the nine SRAMs, worst reach 24.00 um; planted faults caught | met |
| 1.2 rehearsal on 2.4's base | sign-off passes with frozen judged | rel24: the change written from rel24 (17 cells moved, one buffer), routed in metal only (18 edits, 73 nets); SIGNOFF PASS (29 pass), frozen 3 of 3, setup +13.9 ps, hold +5.9 ps; masks M2 to M7 and V1 to V6 only | met |
| Views | GDS, LEF, netlist, SPEF, Liberty SS/FF, SDC by mode, against the final layout | LEF checks pass; Liberty within 0.49 ps (SS) and 0.40 ps (FF) over 939 arcs | met |
| Router markers | only the notch's, under its `tool:` row | 136, all at the 68 notch pins (flow gate on ci24b, whose final DEF rel24 repeats) | open (`tool:` row) |
| Placed cells | about 85,000 | 91,583 without fill and taps, 1,342 of them spares (synthesis 80,217) | met |

Own checks on the final layout (`make signoff`): the clock network report
against its targets, scan shift through all 25 chains, the four-state reset
check of the RTL and both netlists, the equivalence proof and its
faulty-input run, port register skew at SS and FF, SLVT share, utilization
over the L, the floorplan and scan targets, the spare check and its planted
faults, the leakage report, the LEF and Liberty views against the layout, the
base's fingerprint and its self-test, the LEF against release 1.3's and its
self-test, the power report, and the rehearsal's change, metal-only route,
whole sign-off, spare check and mask comparison with its self-test: all 29
pass in rel24.

The sign-off command's rtl check leaves part of its compare points, mostly
the lanes' `s1_*` products, to its random runs; the project's proof of the
synthesized netlist against the RTL covers them by proof, and the sign-off
command's equiv check proves the final netlist against the synthesized one
with no point undecided.

Closed in release 2.4 (run record Release 2.4):

- The clock network of release 2.3 missed its own targets (261.3 ps of mean
  insertion at SS, 4.035 mW at TT), since the QR unit's 276 new registers
  sat below its clock gate, whose two halves the tree builder hung a level
  deeper. The flow now splits that gate, and only it, in four groups of
  about 715 registers, builds the leaves to a slew of 46 ps and lets the
  leaf recovery take 4 ps: 249.8 ps and 3.790 mW on rel24. The gates that
  rel23 had padded a level deeper are back at release 2.2's levels.
- The specification's bound on correlated layers of unequal strength came
  from two probed channels and was too high. A model probe of 64 channels
  a point (`model/probe_correlated.py`) now gives it: the mean MI lies
  more than 0.02 below exhaustive max-log from about |cos| 0.8 with layers
  25 or 30 dB apart and 0.85 at 20 dB at 256QAM, and single channels from
  about |cos| 0.5 to 0.7. The 0.02 of `mi_range` is stated for layers
  inside that bound (specification, Range of the estimate; design review
  row 40).
- The own equivalence proof's self-test planted its fault in a lane
  register that the prover names only near the end of its time budget, so
  a loaded machine failed it (ci24). The fault now goes on a register next
  to an output port (`u_apb.prdata_q[1]`), which the prover finds not
  equivalent in minutes (run record Release 2.4, section Equivalence
  self-test).
- CI: `.ci/run` with an empty HOME on a clean clone of `93fc819` took 29.8
  minutes beside the release run: 15 passed, 0 pending, 0 failed (ci24b).

Closed in release 2.3 (run record Release 2.3):

- One noise floor for both columns held the weaker layer at the stronger
  one's floor, so on layers of unequal strength the MI stayed well below
  exhaustive max-log (0.86 to 0.92 against 0.98 to 1.000 at 256QAM on
  orthogonal layers of 1500 and 150 LSB at N = 4). Each column now has its
  own floor, and r12 is divided by the scaled channel's divisors, formed
  with two more dividers and two more roots in the QR unit. Below the old
  floor every result is as before, and the locked case `narrow` comes out
  byte for byte. `mi_range` holds orthogonal and Rayleigh layers 10, 20 and
  30 dB apart at every modulation (10 of its 24 new rows fail with the old
  floor); the new case `unequal` and the testbench's unequal-layer sweep
  fail on 2.2's RTL and pass on 2.3's.
- The review of the change (design review rows 39 to 42) found no fault in
  the formats: 320,000 adversarial model samples stay inside every bound,
  and `cqi_qr` alone matched the model on 16,000 samples in a scratch
  simulation. It found two limits on correlated layers of unequal strength,
  which the specification now states (rows 40 and 41, below).
- The interface specification, the specification and the integration notes
  were corrected in four places: STATUS after `presetn` (five `pclk`
  periods, six with a late synchronizer), the QR unit's pace of one sample
  per 20 cycles (`s_chan_tready` one cycle in five over a report), the
  inputs registered at their pins (all but `m_rpt_tready`), and a START or
  TBL_CMD that ends without error only once the core has acknowledged it.
- The review draws 2 to 5 of mutants ran on 2.3's RTL; the one new
  survivor is argued equivalent in the run record.
- CI: `.ci/run` with an empty HOME on a clean clone of `6987e00` took 34.0
  minutes beside the release run: 15 passed, 0 pending, 0 failed (ci23); on
  `c7f5620`, with the documents of the release, it took 29.4 minutes beside
  f5d's checks, with the same result (ci23b).

Closed in release 2.2 (run record Release 2.2):

- A core reset of 30 to about 31 ns that fell just before the `pclk` edge
  driving a START's setup phase let the APB side take the START, raise its
  request after the core had left reset and fail the access while the core
  took it and the report ran (design review row 34). The APB side now
  raises the request only while it sees no core reset and has noted none,
  and fails a waiting access at once when it sees the reset first.
  `reset_sweep` gains 111 START points of 30.048 ns resets at 678 ps in
  20 ps steps around that edge: 19 failed on 2.1's RTL, none on 2.2's.
- Coverage: the QR unit's P and Q overflow selects, unreachable under the
  noise floor, are left out with that reason, and the new case `faint`
  (channels of a few LSB at N = 30000) drives each part of g into
  saturation, which no case reached; branches 99.73% (2.1: 99.20%).
- `mi_range` holds columns at |cos| 0.95 to no fall and 0.04 of exhaustive
  max-log, where the specification had only a scratch run.
- The review draws 2 to 5 of mutants ran on 2.2's RTL: three survivors
  are new to the list, each argued equivalent in the run record (two
  follow from the noise floor's bounds).
- CI: `.ci/run` with an empty HOME on a clean clone of `8cd4f97` took 31.0 minutes beside the release run: 15 passed, 0 pending, 0 failed (ci22).

Closed in release 2.1 (run records Function of release 2.1 and Layout of
release 2.1):

- MI at high SNR. The draw generator saturated z at 16 bits, so from about
  35 dB per antenna and layer the right candidate's error met sat12 and the
  MI fell (256QAM read 0x0000 at N = 4 on an orthogonal sample where
  exhaustive max-log gives 1.000). A noise floor in the QR unit keeps P and
  Q below 2^29 and z is exact in 18 bits; every format from R to the metric
  is bounded in the specification, and the model checks `mi_range` and
  `formats` hold it from N = 65535 to N = 1. The locked case `narrow` comes
  out byte for byte; the withdrawn cases were generated again, and the new
  case `highsnr` covers the top of the range.
- The beat after a framing-error beat is no longer taken: the tready
  register reads the port's tvalid, tuser and tlast (interface
  specification, Ports). The `framing` run sweeps 62 error cases with the
  next report's first beat behind each (34 of them failed on 2.0's RTL).
- A START or TBL_CMD that the core has taken no longer ends with
  `apb_pslverr` when a core reset follows: the acknowledge outlives the
  reset, and the APB side waits one cycle after seeing it. One narrower race
  stayed open (design review row 34, closed in 2.2). The `reset_sweep` run holds 143 reset
  phases each of START, table write and table read to the two outcomes (14
  START points failed on 2.0's RTL); the interface gives the window, 3 to 5
  `pclk` periods before the edge at which `apb_pready` is sampled high.
- The CI gate on router markers fails on every marker beyond the notch's 136
  and on a stale row, reads the final database's own check, and has a
  self-test; the timing ECO keeps no round that leaves markers beyond the
  notch's. The own equivalence proof takes the reference's unknowns
  strictly (`golden_x: free`).
- The interface specification, specification and integration notes say
  what the design does where they were false or silent: `s_chan_tready`
  between any two beats, the clock range, wait states, the TBL_CMD decode,
  the copies' counting, resets, `pclk` stopped, and the time from each reset
  pin to the handshake outputs (`make reset-outputs`).
- The block was synthesized with the area goal and laid out anew, with the
  draw generator's R' scaling anchored beside the R buffer.
- CI: `.ci/run` with an empty HOME on a clean clone of `226c56f` took 27.6
  minutes beside the release run's rehearsal: 15 passed, 0 pending, 0 failed
  (ci21b).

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

- Port register skew: the spread of `clk` at the 159 port registers is
  26.0 ps at SS on rel24, against the own limit of 30 ps (13.8 ps on
  rel23). Eleven `s_chan_tdata` registers share a leaf below the
  first-level net that also carries the R buffer memories' clock taps,
  whose wires slow it after the tree is built (design review row 30); the
  other port registers came about 12 ps earlier with the new tree. Sign-off's
  clocks check reads 22.2 ps against 31.25 ps.
- Design review rows 40 and 41: on correlated layers of unequal strength
  the lane's candidate search misses pairs. Over 64 channels a point the
  mean MI lies more than 0.02 below exhaustive max-log from about |cos| 0.8
  with layers 25 or 30 dB apart and 0.85 at 20 dB at 256QAM (0.85 at 30 dB
  and 0.9 at 20 or 25 dB at 64QAM), and single channels from about |cos|
  0.5 to 0.7, up to 0.13 at |cos| 0.8 (the model's probe of correlated
  layers, run record Release 2.4). Where the stronger column's floor binds
  at |cos| 0.97 to 0.99, scaling it alone brings the layers closer, so the
  MI can fall by 0.013 to 0.06 as N falls (specification, Range of the
  estimate). `mi_range` holds orthogonal and Rayleigh layers whose columns
  lie inside that bound (at |cos| 0.75 or less at 20 and 30 dB apart), not
  these.

- Design review row 35: on strongly correlated columns (|cos| above about
  0.99) at 64QAM and 256QAM the MI can fall as the SNR rises, by up to 0.37;
  the candidate search, not a format, is the cause (specification, Range of
  the estimate). `mi_range` holds Rayleigh, full-scale and |cos| 0.95
  channels, not these.

- `flow_final_drc` (tool row): the router leaves 136 markers between the 68
  channel pins and the notch, because it counts the outside of a
  non-rectangular die as an obstruction that each pin on the notch's edge
  touches. Sign-off's routing and drc checks read 0 violations and the kit's
  DRC deck finds none there (run record Routing to GDS, section Router
  markers at the notch). Tried again on 2.4's new route (rel24, and the
  trials f5a to f6b): the router's check still gives 136 markers, all at
  the notch pins.
- Every SRAM figure rests on typical-only views and is an estimate.
- Rank-one channels: on exactly parallel columns at 64QAM and 256QAM the
  lane's 16 candidates give an MI below exhaustive max-log, negative from
  about 6 dB (specification, Range of the estimate). It follows from the
  candidate search, which the locked case `narrow` fixes; no fix is in this
  release.
- Case `faint` makes g's saturation run but not show: its report words are
  the same with or without it, since the MI is 0 at that SNR, and g saturates
  only on channels of a few LSB.
- Mutant 11 of the release draw is unobservable at 625 ps and caught only
  by the bench's part at 678 ps (run record Testbench of release 2.0.1,
  section Mutant 11). The two control survivors (98 and 110) and the ten
  survivors of the review draws 2 to 5 of release 2.0.1 are argued
  equivalent by hand, not proved, as are the survivors of the review draws
  on 2.2's RTL (run record Release 2.2) and on 2.3's (run record Release
  2.3).
- The timing ECO's path that drops a round for router markers and keeps the
  round before it was never exercised (this design buffers ports in round 1
  and meets timing there); the metal-only ECO stage only counts its markers,
  and CI's `rehearsal_gate` step gates its result.
- Design review rows 27 (hold buffers on `m_rpt_tready`'s fanout), 28 (the
  final stage report on the ECO's constraint copy) and 30 (the memories'
  clock lead at FF, and bank 1's tap) change the flow or the layout and were
  not taken up in 2.1 to 2.4: no release takes work beyond its mends and
  checks.
- The setup margin is the Vt recovery's aim of 14 ps in the flow, which
  the flow reads as +13.0 ps and sign-off's extraction as +14.0 ps on
  rel24.

Files that this layout no longer needs stay in the tree, outside the build
and CI: `eco/base_rel20.fingerprint`, release 2.0's base, to which
`make base-fingerprint-check BASE_FINGERPRINT=eco/base_rel20.fingerprint`
held release 2.0.1 at its commit `8c1c3e6`, and `runs/rehearsal_change.txt`,
the change of release 1.2's rehearsal, which runs at commit `cded0ce`. The
CQI cap's patches and change file stay at release 1.3's commit `0cfde67`.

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
A CI run leaves about 8.6 GB in its clone (ci24b), `make signoff` about
14 GB in its build (rel24) and `signoff run --release` 2.6 GB more. The
CI run on release 2.4's documents failed in finishing when the disk filled
(`No space left on device` while copying the filled database), with 1.9 GB
left beside older builds: leave 20 GB free or more before a run.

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
spare check on the final layout; the sign-off command's equiv check of the final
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
against the layout, the base's fingerprint and its self-test, the LEF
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
(rel20, base and rehearsal), 85 for release 2.0.1 (rel201), 165 for
release 2.1 (rel21, with two CI runs beside it; the rehearsal's gate-level
simulation of the longer bench ended 90 minutes into its sign-off) and 167
for release 2.2 (rel22, with CI and mutant draws beside it) and 163 for
release 2.3 (rel23, with CI and layout trials beside it), of which a
quarter of an hour went to the equivalence proof's run on a netlist with one
fault, and 167 for release 2.4 (rel24, with CI beside it), whose
self-test fault lies next to an output port and is found in minutes.

An older release is judged by its own commit (`git checkout <commit> && make signoff`); such a rebuild was not run for release 2.1, 2.2, 2.3 or 2.4.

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
earlier build's, by digest), `make reset-outputs` (the time from each reset
pin to the handshake outputs it forces low, at SS), `make final-gate` and
`make final-gate-selftest`, `make power-report` (sign-off's workload power
of a finished build by unit, class, register group and memory, with the
gating candidates), `make lef-compare` and
`make lef-compare-selftest`, and the project's own checks beside sign-off:
`make scan-shift`, `make four-state`, `make equiv`, `make equiv-selftest`, `make skew`,
`make spare-check` and `make spare-check-selftest`. Set
`BUILD=` to a folder of your own; `build/` is meant to be a link to a cache
folder. The views are built, never committed.
