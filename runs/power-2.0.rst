Power of release 2.0
====================

Release 2.0 takes 70.52 mW on the workload at TT (sign-off's power check on
the final netlist and parasitics of rel20, activity from the testbench's
workload on that netlist at 626 ps). Of this, 46.56 mW are the nine SRAMs,
and 38.68 mW of those are the internal power of their clock pins in the
kit's abstract SRAM Liberty, drawn on every ``clk`` edge. The standard cells
take 23.96 mW. Every figure below is rel20's, made by
``make power-report BUILD=build/rel20`` (``scripts/power_report.py``), unless
another run is named. SRAM figures rest on typical-only, abstract views and
are estimates.

The report reads sign-off's instance file (``power/instances.tsv``), its
group list (``power/clocks.log``) and ``report.json``, the final netlist,
the clock network's tables at FF from ``make clock-network``, the locked
``macro_mw`` figures and the kit's SRAM Liberty. It writes its tables to
``$(BUILD)/reports/power/`` (``POWER_OUT``), and it fails with a one-line
reason on a missing or unparsed input, on a netlist cell without a row in
the instance file, or on any part, class or total more than 0.5% from
sign-off's figure. On rel20 it takes about 6 s.

By part and class
-----------------

The fixed part is the locked ``macro_mw`` of each SRAM (1.1, 0.7 and
0.4 mW), which sign-off adds to ``power_mw`` and ``macro_power_mw`` but not
to the instance file. The classes are sign-off's: the instances with a clock
on an output (tree buffers, clock gates, the memory clock taps), its register
list less the SRAMs, the SRAMs, and the rest.

.. list-table::
   :header-rows: 1

   * - Part or class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Fixed (mW)
     - Report (mW)
     - Sign-off (mW)
   * - Sequential
     - 15,885
     - 13.559
     - 0.498
     - 0.044
     - 0
     - 14.101
     - 14.101
   * - Combinational
     - 73,890
     - 1.540
     - 1.919
     - 0.103
     - 0
     - 3.562
     - 3.562
   * - Clock
     - 926
     - 2.015
     - 4.273
     - 0.010
     - 0
     - 6.298
     - 6.298
   * - Macro (fixed part an estimate)
     - 9
     - 38.678
     - 0.019
     - 1.160
     - 6.700
     - 46.557
     - 46.557
   * - Total
     - 90,710
     - 55.792
     - 6.709
     - 1.318
     - 6.700
     - 70.518
     - 70.518

Each of the four parts and each class matches sign-off within 0.001%, since
both sides read the same instance rows. The check is there for a later build
whose groups or fixed figures move.

By unit
-------

Rows are those of the SLVT and leakage reports (``scripts/cell_units.txt``),
with the SRAMs in rows of their own.

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - QR unit
     - 13,616
     - 1.173
     - 0.171
     - 0.021
     - 1.365
   * - R buffer
     - 828
     - 0.033
     - 0.005
     - 0.002
     - 0.040
   * - Draw generator
     - 12,720
     - 1.121
     - 0.334
     - 0.023
     - 1.477
   * - Lane 0, 1, 2
     - 12,365, 12,420, 12,222
     - 1.979, 1.974, 1.969
     - 0.439, 0.421, 0.416
     - 0.021 each
     - 2.439, 2.416, 2.406
   * - MI unit
     - 5,232
     - 1.458
     - 0.057
     - 0.008
     - 1.523
   * - APB registers
     - 1,843
     - 0.072
     - 0.003
     - 0.003
     - 0.078
   * - Control
     - 1,764
     - 1.216
     - 0.007
     - 0.003
     - 1.225
   * - Clock tree
     - 910
     - 1.991
     - 4.268
     - 0.010
     - 6.269
   * - Other flow cells (hold, ports, scan enable, repair)
     - 10,963
     - 0.346
     - 0.486
     - 0.019
     - 0.851
   * - Top level
     - 4,476
     - 3.782
     - 0.082
     - 0.007
     - 3.870
   * - Spares
     - 1,342
     - 0
     - 0
     - 0.001
     - 0.001
   * - Noise table (256x64)
     - 1
     - 4.298
     - 0.003
     - 0.129
     - 5.130 with 0.700 fixed
   * - MI tables (256x32, each)
     - 4
     - 4.298
     - 0.001 to 0.009
     - 0.129
     - 4.827 to 4.835 with 0.400 fixed
   * - R buffer (256x128, each)
     - 4
     - 4.297
     - 0.000 to 0.002
     - 0.129
     - 5.527 to 5.528 with 1.100 fixed

The top level's 3.78 mW of internal power is almost all flops (1,899 bits).
Most of them are the draw bus and return bus pipelines between the units
(``south_data``, ``west_data``, ``south_ret_idx``, ``west_ret_idx`` and
``mi_llr_idx``, 1,856 bits), which sit on the ungated ``clk``.

Register activity
-----------------

The activity of each register comes from the workload run again in the
simulator (``tools/power_workload.sh``) under ``power_sampler``, a top that
``scripts/register_sampler.py`` writes from the RTL. It instantiates the
unchanged testbench (``+test=workload +period_ns=0.625``, seed 1, BENCH
PASS) and reads every register group, clock gate output and SRAM enable by
hierarchical name at each ``clk`` edge from the release of ``rst_n`` to the
end: 172,267 edges at 626.0 ps, the same period as sign-off's activity run.
The run takes about a second. A group is one declared variable, found by
elaborating the RTL with the cells and macros as black boxes (853 groups,
15,985 bits). Sign-off's toggle rates at each final flop's output give the
per-bit share on the netlist as a second source.

Final flops are matched to groups by name: the cell's suffix (``$_DFFE_PP_``
and the like) is dropped, then trailing indices one at a time until a group
name is left (``u_mi.pair_sum[1][5]`` to ``u_mi.pair_sum``). The 15,824
function flops all match. 161 RTL bits have no flop: 48 bits of each lane's
``snapshot_q``, 8 of ``u_draw.centre_low``, 8 of ``u_draw.scale_low`` and
``order_armed``, which only an assertion reads. The 61 spare flops have no
group. A flop's clock gate is found by tracing its clock pin back through the
tree's buffers to a ``cqi_clock_gate`` cell or a port.

The heaviest groups by the internal power of their flops, clock pins
included:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Edges unchanged (%)
     - Per bit, RTL (%)
     - Per bit, netlist (%)
     - Clock gate, enabled (%)
     - Internal (mW)
   * - ``south_data``
     - 960
     - 92.4
     - 99.3
     - 99.3
     - none
     - 1.882
   * - ``u_mi.u_fifo.storage``
     - 528
     - 100.0
     - 100.0
     - 100.0
     - none
     - 1.058
   * - ``west_data``
     - 320
     - 97.5
     - 99.3
     - 99.3
     - none
     - 0.628
   * - ``g_lane[n].u_lane.draw_q`` (each)
     - 320
     - 99.2
     - 99.7
     - 99.7
     - none
     - 0.624
   * - ``south_ret_idx``
     - 288
     - 95.8
     - 98.4
     - 98.4
     - none
     - 0.591
   * - ``u_ctrl.cfg_thr``
     - 240
     - 100.0
     - 100.0
     - 100.0
     - none
     - 0.480
   * - ``g_lane[n].u_lane.minimum_q`` (each)
     - 448
     - 86.8
     - 99.3
     - 99.3
     - lane gate, 27.1
     - 0.243
   * - ``u_qr.u_input.pin_tdata``
     - 64
     - 14.7
     - 57.3
     - 57.3
     - none
     - 0.181

The clock gates, with the share of ``clk`` edges at which each passes a
pulse in the sampled RTL run and on the netlist (sign-off's rate at the
gate's output):

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - RTL (%)
     - Netlist (%)
   * - Lanes 0, 1, 2
     - 1,692, 1,692, 1,687
     - 27.1
     - 27.1
   * - QR unit (two cells)
     - 2,583
     - 16.0
     - 16.0
   * - MI unit
     - 689
     - 16.7
     - 16.7
   * - Draw run, raw, scale
     - 1,054, 240, 46
     - 13.2, 5.1, 4.8
     - 13.2, 5.1, 4.8
   * - Draw banks 0 and 1, noise, out
     - 240, 240, 64, 320
     - 2.4, 2.4, 2.5, 2.5
     - 2.4, 2.4, 2.6, 2.5
   * - R-buffer banks 0 and 1, write data
     - 20, 20, 256
     - 0.5, 0.4, 0.3
     - 0.6, 0.5, 0.4

The RTL and netlist gate shares agree to 0.1 points, and the per-bit shares
of every group but one agree within 1 point (``u_draw.z_a``, 94.9% against
93.5%), so the sampled run and sign-off's run see the same workload. Note
that the workload spends most of its 172,267 edges loading tables and
waiting on APB, and the draws fill a window of 46,568 cycles (27%), which is
the lanes' enabled share.

Memories
--------

The chip enable and write enable are sampled at the macro pins at each
``clk`` edge. Internal power is the instance file's, and the clock pin's
part is the Liberty energy (1.345 pJ per edge, on both edges) at 1.597 GHz.
The lead is the mean FF clock arrival at the registers that drive the
macro's ``ce_in``, ``we_in`` and ``addr_in`` less that at its clock pin, both
late, from the clock network's sink table (``make clock-network``).

.. list-table::
   :header-rows: 1

   * - Memory
     - Access (%)
     - Write (%)
     - Internal (mW)
     - Clock pin (mW)
     - Leakage (mW)
     - Fixed (mW)
     - Lead at FF (ps)
   * - ``u_draw.u_noise``
     - 2.7
     - 0.1
     - 4.298
     - 4.297
     - 0.129
     - 0.7
     - 37.9
   * - ``u_mi.g_table[0..3]``
     - 10.3
     - 0.1
     - 4.298
     - 4.297
     - 0.129
     - 0.4
     - 25.1, 21.9, 27.8, 26.1
   * - ``u_rbuf.u_sram0_a``, ``_b``
     - 14.4
     - 0.2
     - 4.297
     - 4.297
     - 0.129
     - 1.1
     - 16.5, 9.7
   * - ``u_rbuf.u_sram1_a``, ``_b``
     - 12.8
     - 0.1
     - 4.297
     - 4.297
     - 0.129
     - 1.1
     - -6.4, 2.6

The chip enable's high share on the netlist (sign-off's duty at ``ce_in``)
is the same to 0.1 points. The data pins add at most 0.01 mW a macro, so
nearly all of the 38.7 mW is drawn whether or not the macro is accessed.

Candidates
----------

The savings are estimated from the tables above, by these rules:

- A gate in a memory's clock passes only the edges with chip enable, so it
  saves the clock pin's power at the other edges.
- A finer clock gate on a register group passes only the edges at which one
  of its bits changes, the least that any enable can give. The saving is the
  group's clock pin power times the share of its present clock edges that
  this removes. The clock pin's energy is fitted over every flop of a cell
  against its clock and output toggle rates (SDFHx1 1.23 fJ per clock cycle
  and 1.45 fJ per output toggle, over 15,335 flops).
- Data gating holds a data group while the valid flag of its stage is low.
  It saves the share of the group's changes seen with the flag low, of the
  group's data power and of its unit's logic power shared out by output
  toggles. Groups whose every change comes with the flag low are left out,
  since their flag marks the next cycle and not the stored value.

What it leaves out: the added gates and their leakage, the enable logic and
its registers, the clock tree below a new gate, glitches, and any change to
timing or placement. The shares cover the whole workload run, not the draw
window alone.

.. list-table::
   :header-rows: 1

   * - Rank
     - Candidate
     - Basis
     - Saving (mW)
   * - 1
     - Clock gate at the noise table
     - 97.3% of edges without access
     - 4.18
   * - 2 to 5
     - Clock gates at the four MI tables
     - 89.7% of edges without access
     - 3.86 each
   * - 6, 7
     - Clock gates at R-buffer bank 1
     - 87.2% of edges without access
     - 3.75 each
   * - 8, 9
     - Clock gates at R-buffer bank 0
     - 85.6% of edges without access
     - 3.68 each
   * - 10
     - Finer gate on ``south_data``
     - ungated, changes at 7.6% of edges
     - 1.74
   * - 11
     - Finer gate on ``u_mi.u_fifo.storage``
     - ungated, changes at 0.0% of edges (9 report words)
     - 1.04
   * - 12 to 14
     - Finer gates on each lane's ``draw_q``
     - ungated, changes at 0.8% of edges
     - 0.62 each
   * - 15
     - Finer gate on ``west_data``
     - ungated, changes at 2.5% of edges
     - 0.61
   * - 16
     - Finer gate on ``south_ret_idx``
     - ungated, changes at 4.2% of edges
     - 0.54
   * - 17
     - Finer gate on ``u_ctrl.cfg_thr``
     - ungated, changes at 0.0% of edges
     - 0.47

In all, the memory clock gates give 34.45 mW, the finer register gates
10.46 mW (8.25 mW of it on groups that no gate covers now) and data gating
0.04 mW. The only data-gating groups with a saving are the lanes' ``llr_idx``
(0.012 mW each), whose changes with the flag low are the return bus's clear
to zero, which the bus needs because the lanes' results are ORed onto it.
Data gating has little to give because the pipelines already load with
enables, and the whole combinational class is 3.56 mW. The lanes' minima
(``minimum_q``, 0.12 mW each) are listed but should not be gated, because
their enable is the loop's own compare, which sets the frequency.

Memory clock gates and the lead
-------------------------------

The specification asks that each memory's clock lead its launching
registers by at least 35 ps at FF, with hold cells covering the rest of the
macros' input hold. The memories hang on their own taps (``memory_clock_N``,
one BUFx4 each). A clock gate in series after a tap delays the macro's clock
by the gate's stage delay, 18.7 ps at FF as the mean of the tree's 16 gates
(their output arrival less their parent's, from the stage table). The leads
would then fall to 19.2 ps at the noise table, 3.2 to 9.0 ps at the MI
tables, -2.2 and -9.0 ps at bank 0 and -25.2 and -16.1 ps at bank 1.

Hold at the macro inputs loses the same 18.7 ps, to be made up by more hold
cells, or by moving each tap up the tree by one level (a stage of 20 to
40 ps at FF), which restores the lead. Setup into the macros gains the same
amount, and no macro path was under 80 ps of setup at SS on t625a (design
review, row 30). The gate's enable
is the SRAM's registered chip enable, which the macro samples at the same
edge, so no enable logic is needed. That register must reach the gate
before the tap's early clock, with the period less the lead.
A gate in place of the tap buffer, rather than in series, keeps the tap's
wire and changes the lead by the difference of the two cells' delays, which
was not computed.

On the release run of 2.0.1
---------------------------

The release run of 2.0.1 (rel201) has 2.0's layout, digest for digest, and
its testbench runs the workload at exactly 625 ps, so sign-off's activity and
the sampled run both move from 626 ps to 625 ps. ``make signoff`` now runs
the report on its own layout, and on rel201 it passes: every part, class and
the total match sign-off within 0.001%.

.. list-table:: rel20 (626 ps) against rel201 (625 ps), mW
   :header-rows: 1

   * - Figure
     - rel20
     - rel201
   * - Total (sign-off's ``power_mw``)
     - 70.518
     - 70.596
   * - Internal
     - 55.792
     - 55.866
   * - Switching
     - 6.709
     - 6.712
   * - Leakage
     - 1.318
     - 1.318
   * - Sequential
     - 14.101
     - 14.113
   * - Clock
     - 6.298
     - 6.304
   * - Macro, fixed part included
     - 46.557
     - 46.619
   * - Memory clock gates, all nine
     - 34.45
     - 34.51
   * - Finer register clock gates
     - 10.46
     - 10.48
   * - Data gating
     - 0.04
     - 0.04

The memories' leads and chip enable shares are the same to the printed
digit, and the gates' enabled shares move by 0.1 point at most (the lanes'
27.1% become 27.0%), since the sampled run now ends at a slightly different
edge. The ranking of the candidates does not change. The tables above stay
rel20's.

Checks
------

- The report was run once on a copy of rel20's sign-off results with a
  truncated instance file, and failed: ``power_report:
  .../instances.tsv:236190: unparsed row 'FILLER_67'``.
- With lane 2's rows taken out it failed on the netlist match (12,225
  cells of the final netlist have no row), and with lane 2's internal power
  halved on the 0.5% check (internal -1.77%, sequential -5.97%,
  combinational -4.07%, total -1.40%).
- The tables above come from rel20, whose sampled run and sign-off's
  activity were at 626 ps. The report on rel201 (above) runs both at
  625 ps.
