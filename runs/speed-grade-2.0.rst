Speed grade of release 2.0
==========================

Release 2.0 builds ``cqi_engine`` anew at 625 ps (1.6 GHz) at SS, with
release 1.3's function in the RTL and the outline and pins of 1.3. The plan
is the specification's section Speed grade of release 2.0. ``make signoff
RECORD=1`` on a clean checkout of ``d4d7f22`` (build rel20) is the first
release run, and on ``60d6519`` (build rel20b) the one that passes every
line.
Its figures are below unless another run is named.

Functional baseline
-------------------

Commit ``b9b0829`` applies release 1.3's four patches to ``rtl/``,
``model/``, ``tb/`` and ``design.json`` and changes nothing else, so ``tb/``
is the locked bench byte for byte. The sign-off command's lock, design,
bench, mutants and coverage checks ran on it at 678 ps before any speed work
(``signoff run --only lock,design,bench,mutants,coverage``, build fold_so):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  coverage     13 of 13 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 290 s
   figures: bench_draw_excess_pct=-0.029

The mutant draw caught 30 of 30 design mutants (one more was equivalent and
one set aside) and 18 of 20 control mutants. The two control survivors, 98
and 110, are release 1.2's and are argued equivalent in the run record Mutant
survivors. No RTL change followed, so the draw of the release run is the same
RTL text.

Synthesis at 625 ps
-------------------

The same synthesis script at 625 ps gives 79,411 cells (15,824 registers),
against 78,604 at 678 ps for the same function (rel13b's patched copy was not
synthesized in the base; 1.2's netlist has 78,604 cells). Synthesis reports
the clock missed by 37 ps on its estimate of the layout, on the draw
generator's rotation products (``u_draw.operand_gi`` to
``u_draw.rotate_high``), where at 678 ps it was 4 ps short. It maps LVT only,
so the layout's repair, which may use SLVT, has room that the estimate does
not count.

Paths at the first placement
----------------------------

The first run at 625 ps (t625a) went from synthesis to the final layout with
no change to the flow. At placement, with ideal clocks and placement
parasitics, scan flops, clock gates, OCV and uncertainty in, 41 setup
endpoints of ``clk`` were short (``scripts/endpoint_slack.tcl`` and
``scripts/path_groups.py --classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints short
     - Worst (ps)
     - Cause
   * - Lane metric pipeline
     - 25
     - -114.4
     - ``s2_t_i`` and ``s5_r11_i`` of lane 0: an FAx1 at the end of a carry
       chain drives 5.9 fF with a 228 ps slew (158 ps of delay), and the
       capturing SDFHx1 needs 56 ps of setup behind that slew
   * - R buffer control
     - 16
     - -46.9
     - bank 1's chip enable and address: twelve levels from bank 0's write
       enable, through an INVx1 that drives 15.9 fF (141 ps slew)

Both are sizing, not depth: the lane's worst path has eleven cells in
457 ps before the weak last stage. The repair after the tree fixed both
classes with stronger and SLVT cells, and after the tree the worst slack was
+9.3 ps, after global routing +16.7 ps (extracted) and after the timing ECO
+23.9 ps.

The first routed layout
-----------------------

t625a met every target at once. The sign-off command's slack, clocks,
electrical, sdc, power and ir checks on it passed (build t625a_so):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 383 s
   PASS  slack        42 of 42 items passed, 385 s
   PASS  power        4 of 4 items passed, 718 s
   PASS  clocks       16 of 16 items passed, 803 s
   PASS  sdc          21 of 21 items passed, 804 s
   PASS  ir           2 of 2 items passed, 895 s
   figures: power_mw=70.759 period_ns=0.625 setup_slack_ns=0.021005 hold_slack_ns=0.007147

It took that timing with 12.71% of its cells in SLVT, three times 1.2's
4.39%, and its standby leakage at TT was 181.98 uW against 1.2's 132.35 uW.
The clock network took 3.871 mW at TT, 1.3% under its 3.92 mW bar, with a
mean insertion of 234.7 ps at SS.

Fixes and their causes
----------------------

**No RTL change.** Every path class met with at least 24 ps at t625a's
final layout (flow extraction), the minima loops with 36.3 ps, so none of the
planned RTL fixes was needed and the RTL stays release 1.3's patched copy.
The loop is one compare and one select: its worst path at t625a runs from
``s8_metric[0]`` through the buffered metric fanout (53 loads), seven levels
of compare and the select (15 loads) to ``minimum_q[255]``, 457 ps of logic
with the flop's clock to output.

**SLVT only where a path needs it.** Repair takes SLVT cells wherever a path
falls short at the stage where it runs, and by routing many of those paths
had slack again. In t625a the lanes and the draw generator held 15% to 18%
SLVT, the repair buffers 39%. The new threshold voltage recovery stage
(``flow/vt_recovery.tcl``) turns SLVT logic cells into their LVT twins, of
the same footprint, wherever every path through the cell keeps the routed
repair's setup aim of 14 ps at SS and 2 ps of hold at FF. It goes from the
most slack to the least in batches of 200, puts back a cell whose swap took a
path below the aim, and then puts back swapped cells whose added input load
slows a neighbour's path. On t625b it took:

.. code-block:: text

   vt recovery: start, setup SS 19.2 ps, hold FF 7.1, hold SS 21.7, SLVT 11200 of 90701 cells
   vt recovery: 10980 SLVT logic cells are candidates, 220 clock cells kept
   vt recovery: 8368 cells swapped to LVT, 2612 refused, 0 restored
   vt recovery: end, setup SS 14.0 ps, hold FF 7.1, hold SS 21.7, SLVT 2832 of 90701 cells (3.12 %, from 12.35 %)

**Clock power.** At 625 ps the tree switches 8% faster than at 678 ps, and
t625a left the clock network 1.3% under its bar. The leaf recovery stage
turns SLVT leaf buffers of ``clk`` into their LVT twins until the registers'
mean insertion at SS has gained its budget. With 15 ps of room under the
250 ps bar, the budget went from 3.5 to 7 ps: 698 leaves swapped instead of
371, setup at SS +26.3 to +19.2 ps and hold at FF +9.8 to +7.1 ps before the
Vt recovery.

**A stale final layout.** t625b was first built from a copy of t625a's
folder, and its finishing stage kept t625a's final layout, since the flow
takes the routed database as older than its own results. ``make final`` now
removes them first. The release run starts from an empty folder and was not
affected.

Before and after by path class
------------------------------

Worst setup slack at SS in func, in ps, of each class at 625 ps. 1.3 is
rel13b's final layout timed at 625 ps, the first placement t625a's with
ideal clocks, and the others the final layouts with the flow's extraction
(``scripts/endpoint_slack.tcl``). rel20's final layout is byte for byte
t625b's (same DEF checksum).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 at 625 ps
     - t625a placement
     - t625a final
     - rel20 final
   * - Lane metric pipeline
     - -29.9 (452 short)
     - -114.4 (25 short)
     - +28.1
     - +14.0
   * - Lane minima loops
     - -23.9 (33)
     - met
     - +36.3
     - +14.9
   * - Lane snapshot
     - -24.7 (107)
     - met
     - +30.2
     - +14.0
   * - QR square roots and squares
     - -30.7 (16)
     - met
     - +30.8
     - +14.7
   * - QR Gram products
     - -22.3 (62)
     - met
     - +32.5
     - +14.5
   * - QR dividers
     - -20.5 (73)
     - met
     - +28.4
     - +14.3
   * - QR other stages
     - -19.9 (28)
     - met
     - +37.4
     - +14.9
   * - Draw rotation and scaling
     - -26.7 (159)
     - met
     - +30.5
     - +14.1
   * - Draw centres and received vector
     - -22.6 (47)
     - met
     - +33.0
     - +14.1
   * - Draw control
     - -3.5 (1)
     - met
     - +42.6
     - +14.6
   * - MI sums, division and compare
     - -42.9 (47)
     - met
     - +32.6
     - +15.7
   * - MI report FIFO and ``m_rpt_tready``
     - -3.7 (1)
     - met
     - +24.1
     - +10.9
   * - R buffer control
     - -17.0 (10)
     - -46.9 (16)
     - met above +60
     - +18.9
   * - SLVT share of the cells
     - 4.39%
     - 11.36%
     - 12.71%
     - 3.12%

The Vt recovery spends each class's margin down to the aim: the classes now
end within 1 ps of 14 ps, the report FIFO's port paths at 10.9 ps, since
their budget counts from the mean clock arrival at the port registers, which
the triage's func constraints and the flow's constraints place differently.

SLVT and leakage by unit
------------------------

SLVT share of each unit's cells and standby leakage at TT (``make leakage``,
``scripts/slvt_share.py``). 1.2 is rel12's base.

.. list-table::
   :header-rows: 1

   * - Unit
     - SLVT 1.2
     - SLVT t625a
     - SLVT rel20
     - Leakage 1.2 (uW)
     - Leakage t625a (uW)
     - Leakage rel20 (uW)
   * - QR unit
     - 3.25%
     - 8.71%
     - 2.36%
     - 17.21
     - 21.72
     - 16.58
   * - R buffer
     - 3.65%
     - 6.88%
     - 1.33%
     - 1.54
     - 1.79
     - 1.39
   * - Draw generator
     - 5.01%
     - 17.79%
     - 3.89%
     - 18.45
     - 29.19
     - 17.95
   * - Lane 0
     - 4.16%
     - 16.39%
     - 4.10%
     - 16.37
     - 25.52
     - 16.32
   * - Lane 1
     - 4.46%
     - 15.31%
     - 3.94%
     - 16.07
     - 24.53
     - 16.03
   * - Lane 2
     - 3.55%
     - 14.95%
     - 3.99%
     - 15.63
     - 24.01
     - 16.01
   * - MI unit
     - 1.54%
     - 3.52%
     - 0.75%
     - 6.55
     - 7.29
     - 6.31
   * - APB and control
     - 5.32%
     - 4.85%
     - 0.08%
     - 6.72
     - 6.33
     - 4.82
   * - Clock tree
     - 58.41%
     - 58.24%
     - 22.31%
     - 13.16
     - 13.26
     - 7.34
   * - Other flow cells (repair, hold, ports, scan enable)
     - 4.92%
     - 11.64%
     - 2.33%
     - 13.16
     - 20.42
     - 12.43
   * - Top level and spares
     - 0.36%
     - 1.72%
     - 0.36%
     - 7.48
     - 7.92
     - 7.55
   * - All cells
     - 4.39%
     - 12.71%
     - 3.12%
     - 132.35
     - 181.98
     - 122.74

What each class of fix cost in leakage: the repair at 625 ps with its SLVT
took the cells from 132.35 uW (1.2) to 181.98 uW (t625a, +49.6 uW for 8.3
points of SLVT share, about 6 uW a point). The two recovery stages together
gave back 59.2 uW, 5.9 uW of it in the clock tree's leaves (13.26 to
7.34 uW) and the rest in the logic, so rel20's cells leak 122.74 uW, 9.6 uW
under 1.2's, with 3.12% SLVT. The SRAMs' 1,160 uW is
an estimate from typical-only views.

Mutants
-------

The release run's draw is the baseline's (the RTL text did not change), but
it runs the bench at 625 ps. It caught 29 of 30 design mutants (bar 26) and
18 of 20 control mutants (bar 14). The control survivors are 98 and 110, as
before. The new survivor is design mutant 11:

.. code-block:: text

   survivor 11 (all): rtl/cqi_engine.sv:353: g_lane[0].u_lane.rst_n stuck at 1 in 'west_valid[s] <= 1'b0', in the logic of west_valid

At 678 ps the same mutant failed ``reset_core``:

.. code-block:: text

   CHECK FAIL at 75655000 ps (clk cycle 111586): reset 4 cycles after the sixth word: word 4 before the reset is 0x2200000d, not the case's word

At 625 ps the same run ended ``BENCH PASS``. The mutant is not equivalent,
since the 678 ps run shows a wrong report word, so we list it as a weakness.
We did not trace why the 625 ps run misses it; the clocks' phases against
``pclk`` and the cycles at which the bench's resets land differ between the
two periods. A check that would catch it at any period is a core reset
asserted while a draw is on the west leg (``west_valid`` set), with the
report words before and after it compared word by word; the bench can take
it when it is locked again. (Release 2.0.1 traced it: no START within the
specification reaches the MI unit ahead of the stray result at 625 ps, and
``reset_core`` now repeats its draw-period part at 678 ps, where it is
caught; run record Testbench of release 2.0.1.)

Release run
-----------

``make signoff RECORD=1`` on a clean checkout of ``d4d7f22`` (build rel20)
took 88 minutes. The flow from synthesis to the hand-off views took 8 of
them, and its final DEF is byte for byte t625b's. The sign-off command's run
on it:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 194 s
   PASS  slack        42 of 42 items passed, 298 s
   PASS  lvs          7 of 7 items passed, 397 s
   PASS  clocks       16 of 16 items passed, 658 s
   PASS  power        4 of 4 items passed, 791 s
   PASS  drc          3 of 3 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  gatesim      24 of 24 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1215 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_draw_excess_pct=-0.029 synth_cells=79402 die_area_um2=46656 core_area_um2=45728 cell_area_um2=13542 wire_length_um=6.6412e+05 power_mw=70.518 period_ns=0.625 setup_slack_ns=0.012546 hold_slack_ns=0.00689 timed_endpoints=65070 exceptions=13 excepted_endpoints=6540 max_delays_ns=42.095
   SIGNOFF PASS cqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +12.5 ps against the flow's +14.0 ps, and hold +6.9 ps at FF.
Power is 55.79 mW internal, 6.71 mW switching, 1.32 mW leakage and 6.70 mW
of fixed SRAM figures, 70.52 mW in all. The testbench's half period of
312.5 ps is taken as 313 ps at its 1 ps precision, so the workload ran
``clk`` at 626 ps; scaled to 625 ps, the internal and switching parts give
70.62 mW, still 2.0 mW under the 72.6 mW bar.

Own checks, one line each (``scripts/signoff.sh``): the clock network
(insertion 238.1 ps at SS, 3.773 mW at TT), scan shift (25 chains, 15,820
flops, 736 cycles), the four-state check (6 of 6 runs), the equivalence
proof and its faulty-input run (exit 2, ``west_ret_idx[0][18]``), port
register skew (11.8 ps at SS, 12.4 ps at FF), SLVT share (3.12%),
utilization over the L (67.0%), the floorplan and scan targets, the spare
check (1,342 spares in 61 groups, 1.48% of 90,710 placed cells, worst reach
23.98 um) and its planted faults, the leakage report (122.74 uW), the LEF and
Liberty views (within 0.55 ps at SS and 0.44 ps at FF over 939 arcs), the
base's fingerprint (379,733 components) and its self-test, the LEF against
release 1.3's (outline and 242 pins identical, obstructions identical on all
20 layers) and its self-test, and the rehearsal: its change written from
rel20 (17 cells moved, a buffer on one net), the metal-only route (18 edits,
71 nets touched), the after-change spare check and the mask comparison (M2
to M7 and V1 to V6 differ, nothing below M1) with its self-test. 27 of 28
passed. The rehearsal's whole sign-off failed one check:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 323 s
   FAIL  record       13 of 16 items passed, 0 s
           fail excepted_endpoints: 6540, recorded as 6500 (within 0.02)
           fail period_ns: 0.625, recorded as 0.678 (within 0.0136)
           fail power_mw: 70.518, recorded as 66.252 (within 1.33)
   SIGNOFF FAIL cqi_engine-rehearsal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its record check compared 2.0's rehearsal with the figures recorded for
1.2's, since the driver recorded only the base. The driver now passes
``--record`` to the rehearsal's run as well (``bfea409``), and the
rehearsal's sign-off was run again with ``--record`` on the same build:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cqi_engine-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS on the rehearsal is +12.1 ps and hold at FF +6.9 ps, with
frozen 3 of 3 (base layers, pins and outline unchanged) and equiv 6 of 6.

``signoff run --release`` on rel20, with the recorded figures in place:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cqi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff RECORD=1`` on a clean checkout of ``60d6519`` (build rel20b),
which adds the recorded rehearsal, the mended driver and documents, took
81 minutes and passed every line:

.. code-block:: text

   signoff                    PASS  SIGNOFF PASS
   rehearsal_signoff          PASS  SIGNOFF PASS; PASS frozen 3 of 3 items passed, 189 s
   signoff: 28 of 28 checks pass, 0 fail (logs in /work/rel20b/build/signoff/signoff_checks)

Its final DEF and its sign-off figures are rel20's, and it wrote the same
``runs/signoff.csv``.

Pictures
--------

.. image:: pictures/final_rel20.png
   :width: 640
   :alt: rel20's final layout

.. image:: pictures/usage_M2-M3_rel20.png
   :width: 640
   :alt: global route usage of rel20 on M2 and M3

Global route usage of rel20 (``scripts/usage_map.py``), g-cells above 80%
and 100% of their free tracks, the worse layer of each pair: M2 and M3
11.3% and 1.5%, M4 and M5 1.3% and 0.0%, M6 and M7 2.0% and 0.0%. The
crowded M2 and M3 g-cells lie in the west leg beside the R buffer and at the
notch's inner corner. The M4 to M7
pictures are ``usage_M4-M5_rel20.png`` and ``usage_M6-M7_rel20.png``.

What failed or went unchecked
-----------------------------

- The planned RTL and placement fixes of the specification's table were not
  needed and were not tried: every class met at the first routed layout.
- The path classes' figures at 678 ps for 1.3 come from the flow's
  extraction of rel13b, not from sign-off's; sign-off read that layout 7 ps
  better at its worst path (+17.1 ps at 678 ps against +10.1 ps here).
- The triage times the final layouts with the flow's extraction in func; the
  sign-off command's own extraction reads setup a few ps worse (t625a: +21.0
  against +23.9 ps).
- SRAM figures rest on typical-only views and are estimates.
