Runs
====

Every run below is of the full-size ``cqi_engine`` at three lanes, from
synthesis, with ``make <stage> LANES=3 BUILD=build/<run>``. Timing is at SS in
func with placement parasitics (global route where the stage says so); hold is
the worst of the slow and fast corners. Area is the standard-cell area in um2
(the nine SRAMs add 7,725 um2). A dash is a figure the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - int (first)
     - place
     - -162
     - -8.3
     - -0.8
     - -
     - -
     - 79,719
     - 12,280
     - `placement-trials`
   * - int
     - place
     - -540
     - -18.9
     - -3.8
     - -
     - -
     - 79,643
     - 12,395
     - `placement-trials`
   * - route (int placement)
     - cts
     - +10.4
     - 0
     - +10.0
     - -
     - -
     - 86,041
     - 20,903 (design)
     - `placement-trials`
   * - int3b
     - place
     - -1,235
     - -497
     - -10.9
     - -
     - -
     - 79,600
     - 12,390
     - `placement-trials`
   * - int4b
     - place
     - -368
     - -9.6
     - -8.5
     - -
     - -
     - 79,650
     - 12,394
     - `placement-trials`
   * - int5
     - cts
     - -139.5
     - -25.3
     - +0.9
     - -
     - -
     - 85,521
     - 20,851 (design)
     - `lane-anchors`
   * - int6
     - cts
     - -73.3
     - -14.0
     - +1.2
     - -
     - -
     - 85,870
     - 20,847 (design)
     - `lane-anchors`
   * - int7
     - cts
     - -95.6
     - -13.7
     - +0.7
     - -
     - -
     - 85,968
     - 20,887 (design)
     - `lane-anchors`
   * - int8
     - cts
     - +11.0
     - 0
     - +10.0
     - -
     - -
     - 85,567
     - 20,892 (design)
     - `lane-anchors`
   * - int9
     - route
     - -115.2
     - -1.07
     - -9.5
     - 0
     - 136
     - 86,662 (cts)
     - 12,451 (cts)
     - `routing`
   * - int10
     - route
     - -65.7
     - -0.82
     - +7.3
     - 0
     - 68
     - -
     - -
     - `routing`
   * - int11
     - final
     - -37.4
     - -2.24
     - +10.1
     - 0
     - 136
     - 87,435
     - 13,088
     - `routing`
   * - int12
     - route
     - -
     - -
     - -
     - 0
     - 705
     - -
     - -
     - `routing`
   * - exD, exE, exF, exG
     - cts
     - -16.7 to -324.1
     - -0.2 to -63.5
     - +1.1 to +8.3
     - -
     - -
     - -
     - -
     - `qr-placement`
   * - int13
     - final
     - +1.9
     - 0
     - +10.0
     - 0
     - 136
     - 89,162
     - 13,541
     - `qr-placement`
   * - int14
     - route
     - -
     - -
     - -
     - 0
     - 1,097
     - -
     - -
     - `qr-placement`
   * - int15
     - final
     - -41.0
     - -0.67
     - +10.0
     - 0
     - 136
     - 89,192
     - 13,539
     - `clock-tree`
   * - int16
     - final
     - +1.9
     - 0
     - +10.0
     - 0
     - 136
     - 89,165
     - 13,541
     - `clock-tree`
   * - int17
     - final
     - +3.9
     - 0
     - +10.0
     - 0
     - 136
     - 89,075
     - 13,525
     - `clock-tree`
   * - int18
     - final
     - +4.0
     - 0
     - +9.4
     - 0
     - 136
     - 88,784
     - 13,503
     - `clock-tree`
   * - int19
     - final
     - +0.2
     - 0
     - +10.0
     - 0
     - 136
     - 88,432
     - 13,477
     - `signoff-int19`
   * - int20
     - final
     - +5.4
     - 0
     - +10.0
     - 0
     - 136
     - 88,433
     - 13,330
     - `signoff-rel1`
   * - rel1 (make signoff, 153c8cd)
     - final
     - +1.9 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 136
     - 88,433
     - 13,330
     - `signoff-rel1`

   * - int21a to int21n
     - cts
     - see record
     - -
     - -
     - -
     - -
     - -
     - -
     - `clock-network`
   * - int22
     - final
     - -53.3
     - -2.06
     - +10.1
     - 0
     - 136
     - -
     - -
     - `clock-network`
   * - int23
     - final
     - -72.9
     - -
     - +10.0
     - 0
     - 136
     - -
     - -
     - `clock-network`
   * - int24
     - final
     - -4.3
     - -0.007
     - +10.0
     - 0
     - 136
     - -
     - -
     - `clock-network`
   * - int27 (int24 routed, ECO with useful skew)
     - final
     - +10.5
     - 0
     - +6.6
     - 0
     - 136
     - -
     - -
     - `clock-network`
   * - rel11 (make signoff, d8f9192)
     - final
     - +13.8 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 136
     - 87,599
     - 13,193
     - `clock-network`
   * - rt (rel11's ECO database, leaf recovery)
     - final
     - +14.0 (sign-off, first rt)
     - 0
     - +6.3 (sign-off, first rt)
     - 0
     - 136
     - 87,599
     - 13,193
     - `clock-network`
   * - rel11b (make signoff, 60b9434)
     - final
     - +14.0 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 136
     - 87,599
     - 13,193
     - `clock-network`
   * - base11 (90b5d00 again)
     - final
     - +10.6
     - 0
     - +6.6
     - 0
     - 136
     - 87,599
     - 13,193
     - `spare-cells`
   * - sp1 (spares after global placement, freed)
     - final
     - +12.3
     - 0
     - +6.9
     - 0
     - 136
     - 87,920 + 1,342
     - -
     - `spare-cells`
   * - sp2 (spares fixed after global placement)
     - final
     - -43.5
     - -0.3
     - +3.6
     - 0
     - 136
     - 87,810 + 1,342
     - -
     - `spare-cells`
   * - sp3 (spares fixed before global placement)
     - final
     - -247.0
     - -13.7
     - +2.6
     - 0
     - 136
     - -
     - -
     - `spare-cells`
   * - sp4 (spares after detailed placement)
     - eco
     - -37.0
     - -0.3
     - +5.5
     - 0
     - 136
     - -
     - -
     - `spare-cells`
   * - sp5 (sp4 and anchors off the memories)
     - final
     - +24.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `spare-cells`
   * - sp5b (sp5 with the channels filled)
     - final
     - +22.1
     - 0
     - +8.9
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `spare-cells`
   * - rel12 (make signoff, cded0ce)
     - final
     - +24.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `spare-cells`
   * - reh12 (rehearsal on rel12)
     - final
     - +24.4 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `metal-eco-rehearsal`
   * - cap1 (CQI cap, ripple compare)
     - metal ECO
     - -303
     - 0
     - -
     - 0
     - -
     - 88,324 + 1,342
     - 13,390
     - `functional-eco-1.3`
   * - cap2 (split on c2, cap != 0 in the limit)
     - metal ECO
     - -168
     - 0
     - -
     - 0
     - -
     - 88,324 + 1,342
     - 13,390
     - `functional-eco-1.3`
   * - cap3 (the core keeps ~cap)
     - metal ECO
     - -112
     - 0
     - -
     - 0
     - -
     - 88,324 + 1,342
     - 13,390
     - `functional-eco-1.3`
   * - cap4 (cap3, capture clock one BUFx2 later)
     - metal ECO
     - +15.0 (sign-off +17.2)
     - 0
     - +8.9
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `functional-eco-1.3`
   * - cap5 (BUFx2 into BUFx4, spare tie cells)
     - metal ECO
     - +10.5 (sign-off +16.0)
     - 0
     - +8.3
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `functional-eco-1.3`
   * - cap6 (no spare tie cell, x4 buffers on far nets)
     - metal ECO
     - +10.0
     - 0
     - +8.8
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `functional-eco-1.3`
   * - rel13 (make signoff, e910bfc)
     - metal ECO
     - +17.1 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `functional-eco-1.3`
   * - rel13b (make signoff, 0cfde67)
     - metal ECO
     - +17.1 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `functional-eco-1.3`
   * - reh13 (rehearsal on rel12, extended stage)
     - metal ECO
     - +24.4 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 136
     - 88,324 + 1,342
     - 13,390
     - `metal-eco-rehearsal`
   * - t625a (625 ps, first run)
     - place
     - -114.4
     - -1.4
     - \-
     - \-
     - \-
     - 81,827 + 1,342
     - 12,854
     - `speed-grade-2.0`
   * - t625a
     - final
     - +21.0 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 1 track
     - 136
     - 89,359 + 1,342
     - 13,542
     - `speed-grade-2.0`
   * - t625b (Vt recovery, 7 ps leaf budget)
     - final
     - +14.0
     - 0
     - +7.1
     - 1 track
     - 136
     - 89,359 + 1,342
     - 13,542
     - `speed-grade-2.0`
   * - rel20 (make signoff, d4d7f22)
     - final
     - +12.5 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 1 track
     - 136
     - 89,359 + 1,342
     - 13,542
     - `speed-grade-2.0`
   * - rel20b (make signoff, 60d6519)
     - final
     - +12.5 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 1 track
     - 136
     - 89,359 + 1,342
     - 13,542
     - `speed-grade-2.0`
   * - reh20 (rehearsal on rel20)
     - metal ECO
     - +12.1 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 1 track
     - 136
     - 89,359 + 1,342
     - 13,542
     - `speed-grade-2.0`
   * - rel201 (make signoff, 8c1c3e6)
     - final
     - +12.5 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 1 track
     - 136
     - 89,359 + 1,342
     - 13,542
     - `testbench-2.0.1`
   * - f1 (mended RTL, 2.0's flow)
     - final
     - -204.0
     - -12.8
     - +1.3
     - -
     - 136
     - 92,910 + 1,342
     - 13,952
     - `layout-2.1`
   * - f2 (f1's netlist, scaling anchored)
     - route
     - -101.2
     - -8.3
     - +5.9
     - -
     - -
     - -
     - -
     - `layout-2.1`
   * - f_seed2 (balanced goal, seed 2)
     - final
     - +14.0
     - 0
     - +7.9
     - -
     - 136
     - 88,553 + 1,342
     - 13,530
     - `layout-2.1`
   * - f_area (area goal)
     - final
     - +14.0
     - 0
     - +8.9
     - -
     - 136
     - 91,363 + 1,342
     - 13,804
     - `layout-2.1`
   * - rel21 (make signoff, 72aa59c)
     - final
     - +14.2 (sign-off)
     - 0
     - +8.8 (sign-off)
     - -
     - 136
     - 91,363 + 1,342
     - 13,804
     - `layout-2.1`
   * - reh21 (rehearsal on rel21)
     - metal ECO
     - +13.5 (sign-off)
     - 0
     - +8.8 (sign-off)
     - -
     - 136
     - 91,363 + 1,342
     - 13,804
     - `layout-2.1`
   * - f3 (release 2.2's RTL)
     - final
     - +14.0
     - 0
     - +8.7
     - -
     - 136
     - 89,758 + 1,342
     - 13,641
     - `release-2.2`
   * - rel22 (make signoff, 8cd4f97)
     - final
     - +14.3 (sign-off)
     - 0
     - +8.3 (sign-off)
     - -
     - 136
     - 89,758 + 1,342
     - 13,641
     - `release-2.2`
   * - reh22 (rehearsal on rel22)
     - metal ECO
     - +14.3 (sign-off)
     - 0
     - +8.3 (sign-off)
     - -
     - 136
     - 89,758 + 1,342
     - 13,641
     - `release-2.2`
   * - f4 (release 2.3's RTL)
     - final
     - +14.0
     - 0
     - +8.3
     - -
     - 136
     - 89,143 + 1,342
     - -
     - `release-2.3`
   * - rel23 (make signoff, 6987e00)
     - final
     - +17.4 (sign-off)
     - 0
     - +7.5 (sign-off)
     - -
     - 136
     - 89,143 + 1,342
     - 13,696
     - `release-2.3`
   * - reh23 (rehearsal on rel23)
     - metal ECO
     - +16.2 (sign-off)
     - 0
     - +7.5 (sign-off)
     - -
     - 136
     - 89,143 + 1,342
     - 13,696
     - `release-2.3`
   * - f5a (rel23, gates over 1,400 registers split)
     - final
     - +14.0
     - 0
     - +7.6
     - -
     - 136
     - 89,142 + 1,342
     - -
     - `release-2.3`
   * - f5b (rel23, QR gate in four)
     - final
     - +14.0
     - 0
     - +7.1
     - -
     - 136
     - 89,084 + 1,342
     - -
     - `release-2.3`
   * - f5c (f5b, leaf slew 46 ps)
     - final
     - +13.0
     - 0
     - +6.4
     - -
     - 136
     - 90,241 + 1,342
     - -
     - `release-2.3`
   * - f5d (f5c, leaf recovery budget 4 ps)
     - final
     - +13.0
     - 0
     - +7.0
     - -
     - 136
     - 90,241 + 1,342
     - -
     - `release-2.3`
   * - f6a (f5c, leaf recovery budget 2 ps)
     - final
     - +9.4
     - 0
     - +7.0
     - -
     - 136
     - 90,241 + 1,342
     - -
     - `release-2.4`
   * - f6b (release 2.4's flow, from synthesis)
     - final
     - +13.0
     - 0
     - +7.0
     - -
     - 136
     - 90,241 + 1,342
     - -
     - `release-2.4`
   * - rel24 (make signoff, 93fc819)
     - final
     - +14.0 (sign-off)
     - 0
     - +5.9 (sign-off)
     - -
     - 136
     - 90,241 + 1,342
     - 13,770
     - `release-2.4`
   * - reh24 (rehearsal on rel24)
     - metal ECO
     - +13.9 (sign-off)
     - 0
     - +5.9 (sign-off)
     - -
     - 136
     - 90,241 + 1,342
     - 13,770
     - `release-2.4`

"Design" area is the flow's own figure after the tree, which counts the
SRAMs. From int13 on, timing is the flow's own report on the extracted final
layout, after the ECO stage. The 136 markers of every routed run are the
notch markers (run record Routing to GDS, section Router markers at the notch).
int15 had port buffers on the scan outputs added at stitching, which moved
placement and lost 41 ps in lane 1 after routing; int16 instead adds them in
the ECO stage on int13's routed database, and int17 to int19 try chain ends
for the port skew limit (run record Clock tree of clk). int20 takes int19's
tree and routes with a 5 ps setup margin; rel1 is the same layout, rebuilt by
``make signoff`` from a clean checkout, and its timing is sign-off's.
int21a to int21n rebuild the clock tree on int20's placement and are judged
after the tree; int22 to int24 route three of them, and int27 and rel11 add
the ECO's useful skew; rt adds the leaf recovery stage on rel11's repaired
database, and rel11b, the release, builds it all again (run record Clock
network of release 1.1).
base11 builds release 1.1 again; sp1 to sp5b add the spare cells in
different ways, sp5 also keeps the lane anchors off the memories, and rel12,
the release, builds sp5b again from a clean checkout (run record Spare cells
of release 1.2). reh12 is the metal-only ECO rehearsal on a copy of rel12
(run record Metal-only ECO rehearsal). Cells of the spare builds are the
function's and the spares'.
cap1 to cap6 put the CQI cap of release 1.3 on a copy of the rebuilt base
with the metal-only ECO stage, each from the base's final database with a
revised change file; their setup and hold are the stage's report on the
extracted layout, and sign-off's where named. cap1 to cap3 were stopped at
the stage report and have no DRC figure. cap4 failed sign-off's clocks check
(87 ps of clock slew at TT on the capture registers) and its electrical
check, and cap5 its electrical check and the frozen goal on added cells.
rel13 builds cap6 from a clean checkout with ``make signoff RECORD=1``, and
rel13b, the release, does so again on the commit that mends the own LEF
comparison's step (run record Functional ECO of release 1.3). reh13 runs the
rehearsal's change again on a copy of rel12 with the ECO stage as extended
for the cap. Cells of the cap builds count the spares that the change used
among the 1,342.
t625a is the first run at 625 ps, from synthesis with the flow of release
1.3 and the constraints at 625 ps; its final row's timing is the sign-off
command's slack check on it. t625b adds the threshold voltage recovery stage
and the clock leaf recovery's 7 ps budget, and rel20, the release, builds it
again from a clean checkout (its final DEF is byte for byte t625b's), as
does rel20b on the commit that records the rehearsal's figures. reh20
is the rehearsal's change written from rel20 and put on a copy of it.
rel201, release 2.0.1, builds the same layout again from a clean checkout
with the mended testbench; its final DEF and views equal rel20b's by
digest.
f1 lays out the mended RTL of release 2.1 with release 2.0's flow; f2 adds
the anchors of the R' scaling on f1's netlist and was stopped after global
route; f_seed2 and f_area lay out other synthesis draws of the same RTL with
those anchors, and rel21, the release, builds f_area's settings from a clean
checkout (run record Layout of release 2.1). f3 lays out release 2.2's RTL
with 2.1's flow unchanged, and rel22, the release, builds the same final DEF
from a clean checkout (run record Release 2.2). f4 lays out release 2.3's RTL
with 2.2's flow unchanged, and rel23, the release, builds the same final DEF
from a clean checkout; f5a to f5d rebuild its clock tree on the same netlist
and placement for the clock network's targets, which rel23 misses (run
record Release 2.3, section Clock network). f6a tries a smaller leaf
recovery budget on f5c, and f6b runs release 2.4's flow from synthesis,
which gives f5d's final DEF and SPEF byte for byte; rel24, the release,
builds the same final DEF from a clean checkout, and reh24 is its
rehearsal (run record Release 2.4). The
global router of these runs, as of rel12, ends with one track of overflow on
one g-cell edge, which detailed routing clears (sign-off's routing check
reads 0 violations).

