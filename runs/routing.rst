Routing to GDS
==============

These runs took the full flow from synthesis to a routed and finished layout
(``make route``, then ``make eco final handoff``), on M1 to M7 with M8 and M9
for power. Timing is the flow's report on extracted parasitics (the
platform's single set of extraction rules) at SS in func; hold is the worst of
both corners.

Global routing
--------------

With the stock layer derating the global router overflowed by 3,659 tracks,
almost all on M6 over the eastern column of R-buffer memories. The memories
block M1 to M4 and face their pins into the channel between the columns, so
every memory net leaves over the eastern column on M6, the only horizontal
layer there. M6 now keeps its full capacity for the global router (it has no
pins to reach), and M2 to M5 keep the stock 0.25: overflow went to 0, for a
wirelength of 711,000 um at global route.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Router markers
   * - int9
     - first full route of the current RTL
     - -115.2
     - -1.07
     - -9.5
     - 136
   * - int10
     - notch routing obstruction 0.2 um back from the notch
     - -65.7
     - -0.82
     - +7.3
     - 68
   * - int11
     - notch pins wholly inside the die; timing repair inside detailed routing
     - -37.4
     - -2.24
     - +10.1
     - 136
   * - int12
     - lane snapshot registers anchored too
     - -
     -
     -
     - 705

int9. The worst routed paths had x1 gates driving 18 to 26 fF of wire, in
lane 1 (minima to snapshot) and in the QR unit's dividers, and a few scan
inputs in the QR unit missed hold. The ECO stage on that database took setup
from -115.2 to -38.7 ps and hold from -9.5 to +3.2 ps in one round (608
cells added, 147 resized); a second round rerouted 24 nets, reopened about
480 markers, lost 34 ps and was discarded.

int10 and int11. All markers of int9 were shorts between the 68 channel pins
and the notch: first the routing obstruction, which began at the notch's
edge, and then the notch itself, which the router takes as an obstruction.
The pins now stand wholly inside the die with one side on the notch's edge,
but the router still marks each of them twice (a short and an end-of-line
spacing against the notch, 34 of each on M4 and on M5, all at x or y =
97.74 um). The router says that no wire mends them. The final DEF carries no
routing obstruction, and sign-off's own routing check judges that database.

int11 is the best layout so far. The timing repair inside detailed routing
took it from about -92 to -37.4 ps, and the ECO stage then found nothing to
gain. The remaining misses are in the QR unit's bit-serial dividers:

::

   u_qr.g_inverse_r22[1].u_divide.rest_q[5]$_DFFE_PP_/D   required 982.8  actual 1020.2  -37.4
   u_qr.u_divide_c.rest_q[5]$_DFFE_PP_/D                  required 988.6  actual 1023.4  -34.9

int12 held the lanes' snapshot registers in the lane boxes as well. Detailed
routing then left 705 markers (end-of-line keep-out on M6 and cut spacing on
V5 round the lanes), so that anchor was taken out again.

Figures of int11
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (no fill, decap or taps)
     - 87,435
   * - SLVT share
     - 13.1%
   * - utilization over the L
     - 65.6%
   * - wirelength, vias
     - 746,490 um, 918,472
   * - worst static drop, the flow's own vectorless estimate
     - 61 mV on VDD, 58 mV on VSS (9.7% and 9.3% of 0.63 V)

The flow's drop estimate spreads an assumed activity over the block and feeds
it from the flow's own choice of points; sign-off's ``ir`` check uses the
workload's power and the block's M9 pins, and is the one that counts.

.. image:: pictures/final_int11.png
   :width: 400

.. image:: pictures/congestion_int11.png
   :width: 250

What we would change next: the QR unit's dividers (a faster subtract in the
restoring step, or the quotient digits split over two registers), the QR unit
kept out of the memory channel, and a denser M8 and M9 mesh if sign-off's
drop check confirms the flow's estimate.

Router markers at the notch
---------------------------

The 136 markers of int11 were read from the router's marker report: each of
the 68 channel pins has a short and an end-of-line spacing on its own layer
(M5 on the notch's bottom edge, M4 on its west edge) against an obstruction
whose edge is the notch's edge (x or y = 97.74 um). The DEF's own routing
obstruction starts 0.2 um further out, so it is not the one. The database
describes the outline as a polygon and covers everything outside it with a
reserved obstruction on every layer, and the router counts that as metal. A
pin that lies wholly inside the die with one side on the notch's edge still
touches it, and the router warns so itself (DRT-9950: "violations lie between
ports or fixed metal and a notch of the die ... No wire mends them").

Two checks on int11 show that the markers come from that description and not
from the layout:

- The router's check alone (``tools/notch_markers.tcl``) on the routed
  database gives 136 markers as it stands, and 0 once the 30 reserved
  obstructions outside the L are removed, with every wire unchanged.
- The kit's DRC deck on a 30 um clip of the final GDS round the inner corner
  (``scripts/notch_drc.py``) gives no marker within 0.1 um of the notch's two
  inner edges. It was seen to fail on a copy with a stray M4 bar 10 nm from
  the pin of ``s_chan_tdata[34]`` (two M4.S.2 markers). The clip's other
  markers are the clip's cut edges and the rules that stock blocks break too.

The pins stay on the notch's edges, since the channel estimator abuts there.
The row ``flow_route_drc`` (``flow_final_drc`` from release 1.1, when the CI gate moved to the final layout) in the pending list now gives the router as the
cause.

On release 1.0 (rel1) the same two checks give the same answer: 136 markers
as routed and 0 without the reserved obstruction, and no deck marker within
0.1 um of the notch's inner edges. The clip there cut an M7 wire at its own
border, which broke a width rule at the border only; the script now leaves
out markers on the clip's border.
