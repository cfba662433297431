Spare cells of release 1.2
==========================

Release 1.2 adds 61 spare-cell groups to the base layers of release 1.1
(specification, section Spare cells and metal-only ECO). These runs took the
netlist of release 1.1 through the flow with the groups, from the floorplan
on, and judged each at the flow's final report (SS, func, extracted). base11
is release 1.1 built again from ``90b5d00``: it swapped the same 340 leaves as
rel11b and its final report reads +10.6 ps. Its standby leakage, 149.7 uW in
the cells, is the release 1.1 figure of the integration notes.

The plan
--------

- The groups stand on a diagonal lattice of 21.2 um pitch over the rows. A
  group's cells lie within about 2 um of its centre and every cell centre
  within 1.45 um of a sample point of the rows, so a lattice that covers the
  samples at 21.2 um keeps every cell of the function within 25 um of each
  kind. Of 16 lattice offsets the one with the fewest groups is kept: 61.
- Four groups stay in a crowded channel because the reach leaves no other
  place: g24 south of the MI memories, g32 south of the notch and g39 and g48
  west of it, beside the channel pins' input registers.

Where the groups go in
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Spares inserted
     - After the tree (ps)
     - Routed (ps)
     - Final (ps)
     - Hold (ps)
     - Outcome
   * - base11
     - none
     - +4.3
     - -5.0
     - +10.6
     - +6.6
     - release 1.1 again
   * - sp1
     - after global placement, fixed
     - -
     - +2.9
     - +12.3
     - +6.9
     - the anchor release of the scan stitcher freed them, and legalization
       moved 272 spares over 5 um (the reach was 67.6 um)
   * - sp2
     - after global placement, fixed
     - +8.0
     - -41.8
     - -43.5
     - +3.6
     - lane 1's minima chain
   * - sp3
     - before global placement, fixed
     - -332.8
     - -264.4
     - -247.0
     - +2.6
     - global placement itself changed
   * - sp4
     - after detailed placement, on free sites
     - -24.7
     - -57.4
     - -37.0
     - +5.5
     - lane 1's minima chain
   * - sp5
     - as sp4, lane anchors off the memories
     - +19.7
     - -
     - +22.1
     - +8.9
     - met; sign-off's lvs check found 73 n-well islands
   * - sp5b
     - as sp5, channels filled
     - +19.7
     - -
     - +22.1
     - +8.9
     - met, lvs passes

sp2 and sp4 missed on the same chain, from one minima register of lane 1 to
the next through twelve gates that ran back and forth across the MI
memories:

::

   g_lane[1].u_lane._16596_/Y   146.66 78.03   OA331x2
   g_lane[1].u_lane._16598_/Y   124.79 79.38   OA332x1
   g_lane[1].u_lane._16600_/Y   155.74 73.98   OA332x2
   g_lane[1].u_lane._16602_/Y   124.09 78.03   OA332x1
   ...
   g_lane[1].u_lane.minimum_q[57]$_DFFE_PP_/D   178.52 89.10   914.6 ps (sp4)

Lane 1's anchor box (x 125.3 to 181.4 um, y 1.1 to 96.7 um) covered the four
MI memories, so a third of its minima registers were held on them during
global placement and pushed off to both sides afterwards. The same chain
crossed the memories in base11 too and arrived 55 ps earlier, so its slack
rested on how the repairs happened to fall. The floorplan script now keeps
each lane's anchors to the part of its box beside the memories (lane 1: y up
to 52 um), and sp5 met setup with 29.0 ps after the first round of the timing
ECO. Its routed wire fell from 698.5 to 653.3 mm.

Inserted after global placement (sp2), the spares made legalization and the
repairs run differently round them; inserted before it (sp3), they changed
the global placement and lost 250 ps. From sp4 on they go in after detailed
placement on the free sites nearest their planned places, so that only 36
cells of the function move (those that the spares cover where the logic
leaves no room within 4 um).

sp5's lvs check failed on 73 n-wells with no tap in the R buffer's channel.
Fill stays out from under the channels' half-density blockages, and the base
had no cells there, so the spares there stood alone. The timing ECO now
removes those blockages before fill, and sp5b, with the same netlist,
passes.

Figures of the plan as measured (rel12)
---------------------------------------

The spare check of ``make signoff`` on rel12:

::

   spares                 PASS  SPARE PASS: 1342 spare cells in 61 groups, 1.50 % of 89675 placed cells, 0 used, 0 freed, worst reach 24.19 um (limit 25)
   spares_selftest        PASS  SPARE SELFTEST PASS

The check counts the nine memories among the placed cells. Its self-test
removed ``spare_g26_inv_x4_0``, the only INVx4 spare within reach of
``g_lane[2].u_lane._14427_``, untied input A of ``spare_g30_nor2_0`` and put
``spare_g30_flop_0`` on chain 14; the check failed on each and named it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - groups, cells
     - complete groups of 22
     - 61, 1,342 (all complete)
   * - share of placed cells
     - 1% to 2%
     - 1.50% of 89,666
   * - reach, every kind
     - at most 25 um
     - 24.19 um at worst
   * - spare flops on a chain
     - none
     - none, 61 left out
   * - spare area
     - -
     - 149.4 um2, 0.47% of the L core

Units served, by the most common unit among the cells within 25 um: 12 groups
the draw generator, 11 lane 0, 10 lane 2, 9 the QR unit, 8 lane 1, 4 the R
buffer, 4 the MI unit, 2 the APB block and 1 the control unit.

.. image:: pictures/spare_groups_rel12.png
   :width: 600

The picture shows the groups over the density of the function cells, and the
crowded channels of the planner in orange. Two cells of g49 lie over 5 um
from their group, where the logic left no room nearer.

What was not checked
--------------------

- The groups' own routability after several ECOs was not tried; the rehearsal
  uses one spare in 17 of the 61 groups.
- The spare cells' faults are left out of any test program; no ATPG was run.
