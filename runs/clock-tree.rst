Clock tree of clk
=================

On int11 the tree of ``clk`` reached its registers 366 ps after the south
edge port at SS, half the period. Under the 5% derates the part of that
latency which launch and capture do not share costs setup and hold margin on
every path between branches. ``make clock-legs`` (``scripts/clock_legs.tcl``)
reads the final layout with its extracted parasitics and reports, for each
part of the L, where the latency goes: the trunk from the port to the root
buffer's input, the root's output, the first clock gate met on the way up
from each register, and the register pins.

.. list-table:: Late arrivals at SS, ps
   :header-rows: 1

   * - Run
     - Trunk
     - Root output
     - Gate output, mean
     - Registers, mean
     - Skew, corner / west / south
     - Levels, mean
   * - int11
     - 66.8
     - 118.4
     - 247.6
     - 366.0
     - 34.9 / 31.0 / 29.7
     - 8.4
   * - int13
     - 61.7
     - 115.7
     - 215.6
     - 342.3
     - 82.2 / 79.2 / 49.1
     - 7.4
   * - int19
     - 61.5
     - 116.3
     - 216.6
     - 343.3
     - 75.0 / 74.6 / 52.8
     - 7.4

The root stands at the L's centroid, 9 um from the inner corner, so the legs
already split from a common point there, and the trunk to it is shared by
every register, which the timer's reconvergence credit takes back. The
divergent latency lies below the root: about 100 ps to the clock gates and
another 127 ps to the registers, of which the paths inside one gated unit
(the QR dividers, the lane minima) share everything down to the gate's first
buffer. From int11 to int13 the mean insertion fell by 24 ps and by one
level, with the estimate from the extraction rules and the new floorplan, but
the tree itself was built with the same settings.

Trials on the placement of int13 (estimate after the tree, not routed):

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency, min to max
     - Tree's skew
     - Setup after the tree
   * - as built (int13)
     - 266 to 321 ps
     - 54.5 ps
     - -5.5 ps
   * - BUFx24 root, no BUFx4, clusters of 32 within 50 um (int13c)
     - 286 to 345 ps
     - 59.5 ps
     - -4.1 ps
   * - skew limit 12 ps in place of 25 (int17a)
     - unchanged
     - unchanged
     - unchanged
   * - tree built without timing (int17b)
     - 290 to 356 ps
     - 65.9 ps
     - -6.7 ps

Fewer and stronger levels made the tree later, since larger clusters need
longer leaf wires, and a tree built without the data paths in view was both
later and more skewed. The tree builder's own skew limit did not bind. We
kept the tree as built. The skew that remains is mostly on purpose: the
registers behind the R buffer's write-data gate and some of the draw
generator's registers come out 30 to 46 ps after the mean, where the tree
trades skew for the memories' input hold.

That skew broke the port-register limit on int13 (43.3 ps at SS against
33.9), since scan chains began and ended on those registers. The chain ends
are now chosen once the tree is built (``flow/scan_ends.tcl``), from flops
within 8 ps of the mean, and on int19 the 160 port registers of ``clk``
spread 15.6 ps at SS and 14.1 ps at FF (``make skew``).

What is still open: a tree with markedly less divergent latency. The three
trials above are the well-founded ones we ran; a hand-built trunk to the
gates of the large units, or cloning the clock gates closer to their
registers, are the next candidates.
