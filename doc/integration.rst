Integration notes
=================

``cqi_engine`` is one flat ASAP7 hard macro. The modem top instantiates it
once, beside the channel estimator, which fills the notch at the north-east
of the macro's bounding square. This note gives what the top needs to place,
power, clock and time the macro.

Views
-----

``make handoff`` builds the views into ``build/handoff/`` from the routed
database.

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
     - L-shaped, with the notch as an obstruction-free cut-out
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
     - the block's own constraints by mode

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
