Placement trials at three lanes
===============================

The first synthesis at three lanes gave 76,770 cells (about 12,000 a lane and
40,000 for the rest), so LANES = 3 comes nearest to 85,000 placed cells. These
runs took that netlist through the L floorplan and placement. Timing is read
at SS in the func mode with placement parasitics and ideal clocks, before any
timing repair, which the flow first does after the clock tree.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Result
   * - int (first)
     - as written: LVT, RVT and SLVT allowed in the layout
     - -162
     - -8.3
     - 35,590 cells on RVT after repair_design
   * - int
     - LVT and SLVT only, LVT clock gate cell
     - -540
     - -18.9
     - lanes interleaved over the south leg
   * - int3b
     - hard regions for the three lanes
     - -1,235
     - -497
     - the MI unit pushed into the corner square
   * - int3a
     - hard regions for the lanes and the QR unit
     -
     -
     - detailed placement 7,828 sites short (DPL-0036)
   * - int4a, int4b
     - memories and pins on tracks; seeded guides against none
     - -370
     - -14.2, -9.6
     - the same placement in both

Diagnosis
---------

The worst paths after placement ran inside one lane (minima to LLR index,
caps of 8 to 13 fF on x1 cells) and inside the QR unit's dividers. The lanes
were spread over the whole south leg: the 10th to 90th percentile of lane 0's
cells ran from x = 57 to 200 um. The three lanes are identical and share the
draw and result buses, and the placer's centred start does not separate
them.

- RVT. repair_design picks RVT for its smaller input pins. The plan has LVT
  throughout and SLVT only on repaired paths, so the layout now uses LVT and
  SLVT only, and the clock gate wrapper uses the LVT gate cell.
- Guides. The placement guides' patterns first matched nothing, because the
  database keeps generate names escaped (``g_lane\[0\]``). With the pattern
  fixed, seeded starts were overridden by the placer's centred start, and hard
  regions (INCLUSIVE groups) are treated as fences: the cells left outside
  them lacked room (120% in the remaining core) or were pushed into the corner
  square. We place the lanes by connectivity for now and leave the regions'
  densities as a planning figure in ``floorplan.rpt``.
- Tracks. The router found no access point on the memories' M4 pins and on
  157 top pins. Memory origins now lie on a 2.16 um grid in y (rows and M4
  tracks), and pins on their layer's tracks.

After the clock tree and its timing repair the same kind of placement reached
+10 ps of setup slack at SS and +10 ps of hold at FF on placement estimates,
with 86,041 cells, so the misses above are wire and sizing faults that repair
mends, not logic depth.

.. image:: pictures/place_int4.png
   :width: 400

Not checked here: routing, extracted parasitics and the shift mode.
