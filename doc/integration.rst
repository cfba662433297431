Integration notes
=================

``cqi_engine`` is one flat ASAP7 hard macro. The modem top instantiates it
once, beside the channel estimator, which fills the notch at the north-east
of the macro's bounding square. This note gives what the top needs to place,
power, clock and time the macro.

Views
-----

``make handoff`` builds the views into ``build/<run>/handoff/`` from the
finished database. The layout is not signed off yet: setup at SS misses by
26.4 ps (see the README), so the SS view carries that miss.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``cqi_engine.gds``
     - cells and macros merged
   * - Abstract
     - ``cqi_engine.lef``
     - the bounding square, blocked on every layer over the L's two
       rectangles only, so the notch stays free for the estimator
   * - Netlist
     - ``cqi_engine.v``
     - final, with scan chains stitched
   * - Timing
     - ``cqi_engine_ss.lib``, ``cqi_engine_ff.lib``
     - one corner per session, written from a constraint file without
       driving cells
   * - Parasitics
     - ``cqi_engine.spef``
     - from the sign-off extraction
   * - Constraints
     - ``cqi_engine_func.sdc``, ``cqi_engine_shift.sdc``
     - the block's own constraints by mode, as read

The SRAMs have no layout in the platform, so they are empty cells in the GDS
and black boxes in the sign-off's layout checks.

Placement and pins
------------------

Channel sample pins lie on the notch's two inner edges, within 30 um of the
inner corner, so the estimator abuts them. Report and APB pins lie on the
south edge at the root of the south leg, toward the DSP fabric. Clock and
reset pins lie on the south edge near the corner region, and test pins on
the west edge. Signals use M1 to M7; M8 and M9 carry power, and the supply
pins are on M9.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous and need no balancing against each
other. The port budgets count from the mean clock arrival at the block's
registers, so the top must balance its own launch and capture registers for
these ports against that arrival, which the timing views carry. Both clocks
must run while either reset is low, and each reset must stay low for at least
30 ns.

Power
-----

The supply pins are ten M9 shapes per rail over the L. On the workload the
block draws 66.9 mW at SS timing and TT power (43.6 mW of it the SRAMs' own
figures), and the static drop inside the block is 1.87% of 0.63 V, fed at
those pins. The top's own drop adds to this, so the top must keep its share
under the 3% that the block's supply allows in all.
