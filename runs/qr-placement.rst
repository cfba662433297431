QR unit at the inner corner
===========================

Up to int11 the placer put the QR unit in the west leg, in and around the
channel between the R buffer's two memory columns (its cells' median at
x = 63, y = 133 um), about 60 um from the channel pins that feed it. The
draw generator took the corner square instead. The QR unit now has a planned
place: a region of the floorplan that holds every QR cell, east of the R
buffer that it writes, beside the notch's west pins and across the inner
corner's row (x from 50.5 to 96.7 um, y from 58.9 to 136.6 um for the int13
netlist, sized for 60% of its free area). The placer then arranges the unit
inside by its own connections. The noise table moves from the middle of the
corner square to its foot (y = 2.2 um), under the draw generator, which the
QR region would otherwise have split from its table.

Trials
------

The first trials held every QR register on a lattice, or kept the QR unit in
the corner square's east half with the noise table inside it. At the clock
tree these missed setup by 300 to 540 ps: the lattice spread the QR unit's own
datapaths over 90 um, and with the noise table inside the region the draw
generator was split round the QR unit (runs exB, exD to exG; not routed).

int13 and int14 take the same netlist (the RTL change and the synthesis port
budgets of this round) through the full flow. int14 keeps the floorplan of
int11, int13 has the QR region and the noise table at the foot of the
corner square. Slacks are at SS after the tree, from the flow's rules-based
estimate; the congestion figures are the global router's.

.. list-table::
   :header-rows: 1

   * - Figure
     - int14 (int11 floorplan)
     - int13 (QR region)
   * - QR cells, median position
     - x 64.5, y 135.8 um (west leg)
     - x 72.6, y 95.0 um (at the inner corner)
   * - channel inputs to QR registers, worst slack
     - 185.8 ps
     - 150.9 ps
   * - QR to R buffer, worst slack
     - 51.0 ps
     - 47.9 ps
   * - setup after the tree, WNS / TNS
     - +10.3 ps / 0
     - -5.5 ps / -12.2 ps
   * - global route, die area above 100% of what detailed routing can fill
     - 8.0%, tightest 134% at (41, 205) in the memory channel
     - 4.4%, tightest 122% at (171, 64) beside the MI tables
   * - detailed routing
     - 1,097 markers left after 3 rounds
     - 136 (the notch markers only)
   * - placed density, corner / west / south (average)
     - 55.9 / 55.3 / 59.2% (57.1%)
     - 59.5 / 52.4 / 58.7% (57.0%)

With the QR unit in the memory channel, the channel carries both the R
buffer's own nets and the QR unit's, and detailed routing of int14 did not
close there. At the inner corner the QR unit leaves the channel to the R
buffer, global routing uses less of every layer (29.6% against 31.6% on int11)
and the rest routes clean. Both input paths keep over 150 ps of slack, so the
channel pins gain no timing from the move, only room. The region densities
stay within 2.5 points of the average.

The floorplan script's own density plan now counts the QR unit by the share
of its region in each part of the L, the draw generator in the corner
square and the south leg, and the top's distribution registers at the roots
of both legs (corner 56.0%, west 54.3%, south 60.1% against 57.2%).
