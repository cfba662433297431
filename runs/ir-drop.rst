Static IR drop of int11
=======================

The finishing stage of int11 reports a static drop of 9.70% on VDD and 9.25%
on VSS (``analyze_power_grid`` in the flow's final report), while the
sign-off run so_int11b reports 1.87% and 1.84%, against a limit of 3% per
rail. Both analyses solve the same grid of int11 and feed it at the same
points. They differ in the power that they put on it.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * -
     - Flow, finishing stage (int11)
     - Sign-off (so_int11b)
   * - Total power
     - 299 mW: 262 mW in the cells, 37.0 mW in the nine SRAMs
     - 66.9 mW: 23.3 mW in the cells, 43.6 mW in the nine SRAMs
   * - Activity
     - none given, so the timer's default input activity, propagated through
       the logic
     - the sustained workload of the testbench, simulated on the final
       netlist without cell delays (no glitches)
   * - SRAM power
     - Liberty's internal power, about 4.1 mW per macro at the clock rate
     - Liberty's, plus the specification's 1.1, 0.7 and 0.4 mW per macro on top
   * - Corner and supply
     - SS, 0.63 V
     - TT, 0.70 V
   * - Supply points
     - the ten M9 pin straps of each rail, taken whole as ideal sources
     - the same ten M9 straps
   * - Layer resistance
     - the platform's per-length values, M8 and M9 from the flow's own
       settings
     - the kit's sheet resistances; equal to the flow's on M1 to M7 and on the
       vias

The ten M9 straps of each rail stand over the west leg (five, full height)
and the south leg (five, up to the notch). With the port pins present the
source type does not matter: BUMPS, FULL and STRAPS all gave the same result
on the flow's analysis.

Cause of the difference
-----------------------

We repeated the flow's analysis on a copy of int11's final layout (run ir1)
and then changed one input at a time.

.. list-table::
   :header-rows: 1

   * - Analysis (run)
     - Power
     - VDD drop
     - VSS drop
   * - flow's final report (int11)
     - 299 mW vectorless, SS 0.63 V
     - 61.1 mV, 9.70%
     - 58.3 mV, 9.25%
   * - flow's settings repeated (ir1)
     - 299 mW vectorless, SS 0.63 V
     - 59.6 mV, 9.45%
     - 57.8 mV, 9.17%
   * - flow's settings, workload power (ir1)
     - 66.9 mW, 0.70 V
     - 16.2 mV, 2.31%
     - 16.1 mV, 2.30%
   * - flow's settings, SRAMs at the specification's figures alone (ir1)
     - 30.0 mW, 0.70 V
     - 6.9 mV, 0.98%
     - 6.3 mV, 0.90%
   * - sign-off (so_int11b)
     - 66.9 mW, 0.70 V
     - 13.1 mV, 1.87%
     - 12.9 mV, 1.84%

The vectorless activity puts 11 times the workload's power into the cells,
with the largest share in the draw generator (57 mW of the 262 mW), and the
percentage is taken of 0.63 V instead of 0.70 V. Given the workload's power, the flow's
analysis comes within 3 mV of sign-off's on the same grid. That rest was not
traced. It is not the M8 and M9 resistance, which is lower in the flow (0.34
and 0.36 ohm/sq against 0.401), and with sign-off's values there the flow
gives 16.3 mV. The flow's figure is therefore a screening bound on a much
higher power, and the sign-off figure is the one that the specification judges.

Weak spots
----------

Both maps were read for their worst instances and 21.6 um bins. The flow's
vectorless worst (59.6 mV in ir1) lies in the draw generator at (102.8,
25.1), where the default activity gives 12 mW in one bin against 0.3 mW on
the workload.

To separate the grid from the activity we also spread the workload's cell
power evenly over the cell area: every bin without an MI table then stays
between 1.6 and 7.6 mV.

- Ends of the legs. The north end of the west leg sees 1.8 to 3.1 mV and the
  east end of the south leg 2.4 to 3.5 mV under even power (6.2 and 3.3 mV in
  sign-off), no worse than the middle, because the M9 sources run the full
  length of both legs.
- M7 to M8 joins. Each of the 75 joins per rail is an array of 147 cuts
  (0.544 by 1.6 um), and each M6 to M7 join one of 28 cuts at the 0.078 um
  cut pitch. In sign-off's current map the largest join current is 2.1 mA
  (M6 to M7, beside the MI tables), a few tenths of a millivolt across the
  array. The joins are not weak.
- Memories. The four MI tables (fakeram7_256x32, 8.4 um wide) are the worst
  instances in sign-off and in every analysis on the workload power: 13.1,
  11.3, 11.0 and 8.6 mV in so_int11b, against 3.8 to 5.3 mV on the larger
  memories, which draw more. At the core's 5.4 um pitch tables 0 and 2 get
  one M5 strap each (55 vias onto their M4 bars, 8 vias up to M6) and tables
  1 and 3 two, where an R-buffer memory gets three or four (327 vias). The
  flow's grid build also reports 218 missing M4 to M5 vias, where a core
  strap (x = 17.712 um) only partly covers the east edge of the two western
  R-buffer memories.

Fix
---

The memory grid gets M5 straps of its own at half the core pitch, joined to
M4 below and to the core's M6 above. Its halo goes down to 1 um, because at
2 um the core M5 straps were cut away from the first rail above the noise
memory, which then had no via up over 27 um. The change stays within
``flow/pdn.tcl``::

   define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
   add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
   add_pdn_connect -grid memories -layers {M4 M5}
   add_pdn_connect -grid memories -layers {M5 M6}

Each MI table then gets three straps (165 vias to M4, 24 up to M6), the
straps stay clear of the memories' pins at both edges, and the grid build
reports no missing via. The grid was rebuilt on a copy of int11's final
layout, with placement and signal wires left as they were (run ir1).

.. list-table::
   :header-rows: 1

   * - Grid (run ir1), flow's analysis
     - Workload, VDD
     - Workload, VSS
     - Worst MI table
     - Vectorless, VDD
   * - int11 grid, rebuilt
     - 16.2 mV, 2.31%
     - 16.1 mV, 2.30%
     - 16.2 mV (table 2)
     - 9.45%
   * - memory straps at 2.7 um, 1 um halo
     - 11.6 mV, 1.66%
     - 11.5 mV, 1.64%
     - 11.6 mV (table 3)
     - 9.46%
   * - memory straps at 1.35 um, 1 um halo
     - 10.8 mV, 1.54%
     - 10.3 mV, 1.47%
     - 10.8 mV
     - not run

Sign-off's drop check on a copy of int11 with this grid (run ir1, the grid
rebuilt in the DEF, the netlist and GDS unchanged) passed the grid check and
gave:

::

   PASS  grid         7 of 7 items passed, 69 s
   PASS  ir           2 of 2 items passed, 513 s

.. list-table::
   :header-rows: 1

   * - Sign-off, 66.9 mW
     - VDD
     - VSS
     - Worst MI table
   * - int11 (so_int11b)
     - 13.1 mV, 1.87%
     - 12.9 mV, 1.84%
     - 13.1 mV (table 2)
   * - memory straps at 2.7 um, 1 um halo (ir1)
     - 10.8 mV, 1.55%
     - 10.5 mV, 1.50%
     - 10.8 mV (table 3)

The MI tables are still the worst instances, now fed through the core's M6
straps from the M7 straps at 21.6 um. The halved pitch was kept, since the
finer one gains only another 0.8 mV for twice the M5 tracks over the
memories. The vectorless figure does not move, because its worst point is
the draw generator's activity and not the grid.
Straps of their own on M6 over the memories were tried as well and cut the
memories off the grid where no core M7 strap crossed them.

The fix has been in the flow since int13. On release 1.0 (rel1), placed and
routed with the new straps, sign-off's grid, drop, routing and DRC checks
pass, with 10.8 mV (1.54%) on VDD and 10.5 mV (1.50%) on VSS, both at the
MI tables.

Not checked
-----------
- The SRAM power rests on typical-only, abstract memory views, so every
  figure here is an estimate. Sign-off adds the specification's per-macro power
  to Liberty's, which makes the SRAMs 6.5 times the specification's 6.7 mW.
- Current density was not judged, and the drop of the parent's grid above
  the M9 pins is not included.
