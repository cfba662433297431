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

"Design" area is the flow's own figure after the tree, which counts the
SRAMs.
