Lane anchors and the clock tree
===============================

These runs took the placement of the placement trials through the clock tree
and its timing repair (``make cts``), judged at SS in func with placement
parasitics and propagated clocks.

int5: the mixed lanes
---------------------

With the lanes placed by connectivity alone, the tree and repair left
-139.5 ps and -25.3 ns. The worst paths were inside lane 2 (e1 stage), with
nets of 10 to 14 fF on single gates, because the three lanes still shared the
south leg.

::

   g_lane[2].u_lane.s7_e1_i[19]$_DFF_P_/D   required 952.0  actual 1091.5  -139.5

int6: anchored lanes
--------------------

Each lane's capture register and its 32 minima (768 flops a lane) are now
held on a lattice inside the lane's planned box during global placement, and
released afterwards. The rest of each lane gathers round them, and the lanes
come apart: the 10th to 90th percentile of lane 2 runs over x = 181 to 209 um
(from 96 to 208), lane 1 over 120 to 171 um and lane 0 up the west leg. The
worst slack after the tree went to -73.3 ps.

int7 and int8: synthesis margin and the LLR index
-------------------------------------------------

int7 synthesized at high effort against 60 ps of setup uncertainty (40 ps
short of the core period), which took the estimate from -247 to -195 ps, but
after the tree it was -95.6 ps. The worst path ran from the minima through
the LLR subtract, the rounding and the clamp into the snapshot register, 27
gate levels:

::

   g_lane[1].u_lane.snapshot_q[16]$_DFFE_PP_/D  required 948.3  actual 1043.9  -95.6

The snapshot now holds the LLR, and the rounding and clamping to the table
index run between the snapshot and the return-bus register, where the result
waits anyway. The lane's latency is unchanged. int8, with that change, met
setup and hold after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
     - SLVT
   * - int5
     - -139.5
     - -25.3
     - +0.9
     - 85,521
     -
   * - int6
     - -73.3
     - -14.0
     - +1.2
     - 85,870
     -
   * - int7
     - -95.6
     - -13.7
     - +0.7
     - 85,968
     -
   * - int8
     - +11.0
     - 0
     - +10.0
     - 85,567
     - 8.8%

In int8 the SRAM clock pins lead their launching registers by 40.9 to 52.8 ps
at FF, above the 35 ps that the SRAM input hold needs. Clock latency at SS is
193 ps at the SRAMs and up to 353 ps at the registers.

.. image:: pictures/place_int8.png
   :width: 400

Not checked here: routing, extracted parasitics, the shift mode, and the
anchored placement of the units other than the lanes. The QR unit stands in
the lower west leg between the R buffer and the notch's channel pins, not in
the corner square as planned, and the MI unit spreads over the south leg's
root and the corner square.
