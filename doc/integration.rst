Integration notes
=================

``cqi_engine`` is one flat ASAP7 hard macro with an L-shaped outline. The
modem top instantiates it once, beside the channel estimator, which fills the
notch at the north-east of the block's bounding square and abuts the channel
sample pins on the notch's two inner edges. Reports and APB leave on the
south edge towards the DSP fabric.

The figures here come from release 2.4, the layout that ``make signoff``
built from a clean checkout of commit ``93fc819`` (build rel24). That run
synthesizes, places and routes the block anew at 625 ps, and its sign-off
gives SIGNOFF PASS. Outline, pins and supply grid are still those of release
1.0, so their tables name rel1. The LEF comparison of rel24 finds the outline
and all 242 pins identical to release 1.3's, which kept 1.0's, and the
obstructions identical on all 20 layers. Each table names the run that made
it.

Changes for the top against release 2.3
---------------------------------------

Release 2.4 is release 2.3's RTL with a new clock tree. The clock tree of
rel23 missed two of the block's own targets (specification, section Power
and clock targets), although sign-off, which does not hold them, passed. The
mean insertion of ``clk`` at its registers was 261.3 ps at SS against at
most 250 ps, and the clock network without the registers' pins took
4.035 mW at TT against at most 3.92 mW. Release 2.4 splits the QR unit's
clock gate in four groups of 714 or 715 registers instead of two halves of
about 1,430, builds the tree's leaves to a slew of 46 ps instead of 42 ps,
and gives the leaf recovery a budget of 4 ps instead of 7 ps (run record
Release 2.4, section Clock network). On rel24 both targets are met (section
Clocks).

The synthesized netlist and the placement of rel24 are byte for byte
rel23's, and everything from the clock tree on is new. Outline, pins and
supply grid are those of release 1.3, and the LEF matches release 1.3's
(``make lef-compare`` on rel24: outline, 242 pins and the obstructions on all
20 layers identical). Every other view is new, so the top reads the new GDS,
netlist, SPEF, Liberty at SS and FF and SDC by mode.

No port, register or timing budget changes, and the firmware and the streams
see no difference.

What the top must take again:

- The ``clk`` insertion at the port registers is lower and more spread out.
  The late mean falls from 258.8 to 246.2 ps at SS and from 170.6 to
  163.1 ps at FF, and the spread grows from 13.8 to 26.0 ps at SS and from
  10.4 to 24.1 ps at FF, inside the 30 ps limit. Eleven registers of
  ``s_chan_tdata`` take the clock 23.9 to 26.0 ps after the mean at SS
  (section Clocks). The top's registers that face the block's ports are
  balanced against the new figures. ``pclk`` arrives 2.7 ps later at SS and
  1.9 ps later at FF.
- The scan chains hold the same flops on the same chains, with the same
  lengths and inversions, but 21 chains begin or end at another flop and 78
  flops sit at another place in their chain (section Scan). The test program
  takes rel24's chain description, and its patterns are generated again.
- The reset outputs fall within 240.4 ps (``s_chan_tready``) and 213.9 ps
  (``m_rpt_tvalid``) of ``rst_n``, against 247 and 211 ps, and within
  365.2 ps (``apb_pready``) of ``presetn``, against 409 ps (section Resets).
- Standby leakage of the cells is 140.41 uW at TT against 133.63 uW, with
  more SLVT cells (5.13% against 4.60%). Most of the rise lies in the clock
  tree (12.30 against 7.77 uW), because the smaller recovery budget turns
  fewer of its leaf buffers from SLVT to LVT (section Power).

On the workload the block takes 71.12 mW against 71.34 mW, and its clock
6.39 mW against 6.62 mW (section Power).

Changes for the top against release 2.2
---------------------------------------

Release 2.3 gives each column of the channel its own noise floor in the QR
unit (specification, section QR unit), which takes two more dividers and two
more square roots. It built the block anew from its RTL with release 2.2's
flow. Outline, pins and supply grid stayed those of release 1.3 (``make
lef-compare`` on rel23: outline, 242 pins and the obstructions on all 20
layers identical), and every other view was new.

No port, register or timing budget changes. Reports change only for
samples whose stronger column lies above its floor (summed SNR above
39.1 dB) and whose weaker layer is below 1.0 MI. Because the weaker layer
now keeps its own SNR, they read higher on every such channel that the
model's range check and the testbench hold.

For the top, rel23 moved the late mean ``clk`` insertion at the port
registers from 230.7 to 258.8 ps at SS and from 152.9 to 170.6 ps at FF.
Its scan chains held 16,253 flops against 15,977, because the QR unit
gained 308 flops and lost the 32 of its one floor, and 20 of the 24 ``clk``
chains inverted against 8. The reset outputs fell earlier, and standby
leakage of the cells rose from 125.66 to 133.63 uW. A top that comes from
release 2.2 takes all of these again from rel24's figures (sections Clocks,
Scan, Resets and Power).

Changes for the top against release 2.1
---------------------------------------

Release 2.2 mends a race between a short core reset and a START in the APB
side's handshake (run record Release 2.2) and builds the block anew from its
RTL with release 2.1's flow. Outline, pins and supply grid are those of
release 1.3, and the LEF matches release 1.3's (``make lef-compare`` on
rel22: outline, 242 pins and the obstructions on all 20 layers identical).
Every other view is new, so the top reads the new GDS, netlist,
SPEF, Liberty at SS and FF and SDC by mode.

No port, register or timing budget changes. A core reset that begins before
the APB side has raised its request to the core now always ends the START or
TBL_CMD with ``apb_pslverr`` and starts nothing. In release 2.1 a reset of
30 to about 31 ns falling just before the ``pclk`` edge that drives a
START's setup phase could end the START with ``apb_pslverr`` while its report
ran.

What the top must take again:

- The ``clk`` insertion at the port registers is lower: the late mean falls
  from 241.2 to 230.7 ps at SS and from 156.7 to 152.9 ps at FF (section
  Clocks), so the top's registers that face the block's ports are balanced
  against the new figures.
- The scan chains hold the same 15,977 flops in another order (section
  Scan), so the test program takes rel22's chain description.
- The reset outputs fall a little later (section Resets), ``apb_pready``
  437 ps after ``presetn`` against 386 ps.
- Standby leakage of the cells is 125.66 uW at TT against 116.38 uW, with
  more SLVT cells (3.31% against 1.67%).

Changes for the top against release 2.0.1
-----------------------------------------

Release 2.1 mends three faults of function (run record Function of release
2.1) and builds the block anew from its RTL at 625 ps (run record Layout of
release 2.1). Outline, pins and supply grid are those of release 1.3, and
the LEF matches release 1.3's (``make lef-compare`` on rel21: outline, 242
pins and the obstructions on all 20 layers identical). Every other view is
new, so the top
reads the new GDS, netlist, SPEF, Liberty at SS and FF and SDC by mode.

What changes at the ports:

- ``s_chan_tvalid``, ``s_chan_tuser`` and ``s_chan_tlast`` still enter pin
  registers, and now also reach the ``s_chan_tready`` register through a
  few gates, so that the beat after a framing-error beat stays at the port
  until the next START. Their budget (270 ps) is unchanged and timed as
  before.
- A START or TBL_CMD that a core reset meets ends without error once the
  core has acknowledged it; the report is then aborted (the packet is cut by the
  ABORT word after the reset), and a table access is done. Firmware that
  issues a core reset during a START therefore sees either ``apb_pslverr``
  and no report, or no error and an ABORT word (interface specification,
  Where requests meet).
- The MI is right up to the top of the input range: N below the noise floor
  is raised to it (specification, Range of the estimate). Reports of
  channels above about 35 dB per antenna and layer change, upwards.

Changes for the top against release 2.0
---------------------------------------

Release 2.0.1 changes the testbench, its cases and the project's own
reports, and nothing that synthesis or the layout reads, so nothing changes
for the top. Its release run (rel201) rebuilt the block from synthesis and
was compared with the release run of 2.0's commit (rel20b):

- The final placement matches release 2.0's committed fingerprint (379,733
  components by name, master, place and orientation), a line of its own in
  ``make signoff``.
- ``make view-digests`` finds the final DEF, netlist, SPEF and GDS and every
  hand-off view (GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDC of both
  modes) equal to rel20b's, 12 of 12 digests, with the GDS's date fields
  masked.
- ``make liberty-diff`` finds 0 of 480 arcs changed at SS and at FF.

The workload's power moves a little, because the testbench now runs ``clk``
at exactly 625 ps instead of 626 ps: 70.60 mW on rel201 against 70.52 mW on
rel20, with the internal part 55.87 mW instead of 55.79 mW. The power report
of rel201 splits it by unit, class, register group and memory (run record
Power of release 2.0).

Changes for the top against release 1.3
---------------------------------------

Release 2.0 is release 1.3's function built anew for a faster clock. The
pins and the abstract do not change, but every other view is new.

- **Clock.** ``clk`` is signed off at 625 ps (1.6 GHz) at SS, against
  678 ps in 1.3. Sign-off of rel20 gives setup +12.5 ps at SS and hold
  +6.9 ps at FF at that period. The top may run ``clk`` at 678 ps or at
  625 ps. The port budgets are absolute figures and do not follow the
  period, and the core scan ports keep 135.6 ps outside the block in func
  (section Port budgets), so the top meets the same port timing at either
  clock. ``pclk``, the shift clocks and the resets' minimum length do not
  change.
- **Function.** As in release 1.3: CQI_CAP in CONFIG[19:16] and ID
  0x43510002. The cap is now written in the RTL and synthesized with the
  rest of the block instead of being made on spare cells. The firmware and
  the streams see no difference (interface specification, section Changes
  from release 1.2).
- **Abstract.** The LEF of rel20 is byte for byte release 1.3's.
  ``make lef-compare`` finds the outline and all 242 pins identical to
  1.3's, and the obstructions identical on all 20 layers.
- **Liberty.** Both corners are new, and every one of the 480 arcs of each
  view differs from 1.3's hand-off views. The table gives each port group's
  largest difference at SS and FF, split into delay, transition and
  constraint. ``scripts/liberty_diff.py`` compares two tables only where
  both views were characterized, here against the CQI cap's views of
  rel13b.

  .. list-table:: Largest difference of the Liberty views, rel20 against 1.3 (ps, SS and FF)
     :header-rows: 1

     * - Ports
       - Arcs
       - Delay
       - Transition
       - Constraint
     * - ``s_chan_tdata``, ``s_chan_tvalid``, ``s_chan_tuser``,
         ``s_chan_tlast`` (in)
       - setup, hold
       - \-
       - \-
       - 47.5, 24.7
     * - ``s_chan_tready`` (out)
       - clock to output
       - 41.7, 29.3
       - 15.2, 19.8
       - \-
     * - ``m_rpt_tdata``, ``m_rpt_tvalid``, ``m_rpt_tlast`` (out)
       - clock to output
       - 55.1, 74.7
       - 239.3, 296.9
       - \-
     * - ``m_rpt_tready`` (in)
       - setup, hold
       - \-
       - \-
       - 27.4, 19.6
     * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
         ``apb_pwdata`` (in)
       - setup, hold
       - \-
       - \-
       - 48.6, 26.3
     * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
       - clock to output
       - 61.9, 32.6
       - 95.3, 115.9
       - \-
     * - ``scan_in`` (in)
       - setup, hold
       - \-
       - \-
       - 104.1, 43.9
     * - ``scan_out`` (out)
       - clock to output
       - 129.5, 74.4
       - 446.9, 362.7
       - \-
     * - ``clk``
       - clock tree paths, minimum period, pulse width
       - 49.0, 29.9
       - \-
       - 57.0, 28.5
     * - ``pclk``
       - clock tree paths, minimum period, pulse width
       - 3.5, 3.0
       - \-
       - 87.4, 32.3
     * - ``rst_n``, ``presetn``
       - recovery
       - \-
       - \-
       - 68.5, 24.6

  Each pin's capacitance moved with its wiring inside the block (for
  example ``m_rpt_tready`` from 1.0 to 8.7 fF and ``scan_out[13]`` from
  19.1 to 0.16 fF). An output's tables start at its own capacitance, so
  they cover other loads than before, and transitions at large loads moved
  most (``scan_out[13]`` at 92 fF: 741 ps in 1.3, 294 ps in 2.0, rising at
  SS). At the smallest load that both views cover and 20 ps input slews,
  the figures move as follows at SS:

  - ``clk``'s minimum period falls from 668 to 611 ps (382 to 362 ps at
    FF). Its maximum clock tree path falls from 321 to 272 ps, since no
    register now takes its clock late through spare buffers as the CQI's
    capture registers did in 1.3. ``pclk``'s minimum period rises from 965
    to 1,052 ps, far inside 10 ns.
  - Clock to output of ``s_chan_tready`` falls by 39 ps. On ``m_rpt_tdata``
    it ranges from 55 ps earlier to 36 ps later, 7 ps earlier at the
    median. The APB outputs come about 20 ps later at the median, and
    ``apb_pready`` 49 to 54 ps later.
  - Setup and hold of the inputs move by under 3 ps at the median. On a
    few pins setup rose and hold fell by about the same amount, up to 46 ps
    on the channel pins and 100 ps on ``scan_in[13]``. ``s_chan_tdata[27]``
    is one of them (setup -74.7 to -29.1 ps, hold 140.5 to 100.8 ps) with
    its register's clock only 2.4 ps later, so its path from the pin to the
    register is about 40 ps longer. The port budgets hold on every pin.
  - The scan ports move most, from 84 ps earlier to 114 ps later in clock
    to output, because each now meets another flop of the new chains.

  The views match rel20's own timing within 0.55 ps at SS and 0.44 ps
  at FF over 939 arcs (section Views).
- **Clock insertion.** The mean insertion of ``clk`` at the port registers
  falls from 241.5 to 231.2 ps at SS (late) and from 161.7 to 153.7 ps at
  FF. Their spread grows from 9.7 to 11.8 ps at SS and from 8.6 to 12.4 ps
  at FF, inside the 30 ps limit. ``pclk`` arrives about 3 ps later
  (105.7 ps at SS). The top's tree for the registers that face the block's
  ports must be rebalanced to the clock table below.
- **Power.** Workload power at TT is 70.52 mW against 66.27 mW, under the
  speed grade's 72.6 mW, and the clock network without the registers' pins
  takes 3.773 against 3.606 mW (clock network report). Standby leakage of
  the cells falls from 132.34 to 122.74 uW, with SLVT at 3.12% of the cells
  against 4.39%. The static drop rises from 1.54% to 1.67% (sections Power
  and Power grid).
- **Scan.** Synthesis and stitching are new, so the chain description
  changes. The same 15,820 flops stand in another order, and other chains
  invert (section Scan). The test program must take rel20's chain
  description and generate its patterns again. Shift settings and ports do
  not change.
- **Spares.** The base is new and carries 1,342 spares in 61 groups as
  before, all free again and within 25 um of every cell of the function
  (section Spare cells). The 81 spares that 1.3 used for the cap do not
  exist as such in 2.0, because the cap is now synthesized with the rest. A
  metal-only change of release 2.0 starts from rel20's base and its
  fingerprint.
- **Netlist.** 90,701 cells and 9 SRAMs, against 89,666 cells in 1.3.
  1,342 of the cells are spares, none of them used.
- **Masks.** Release 2.0 is a new base layer release, so no mask of 1.3
  serves it. ``scripts/mask_compare.py`` on the GDS of 1.3's change
  (rel13b) and of rel20 finds 26 layers different. Below M1 these are gate,
  gate cut, active, LIG, LISD, V0, SDT, the SLVT and LVT implants and the
  well and substrate pin texts, and above it M1 to M7 and V1 to V6. Well,
  fin, both selects and the cell boundaries merge to the same shapes. V7,
  M8, V8 and M9, which hold only the supply grid, and the pin shapes on M4,
  M5 and M9 are the same.
- Port budgets, resets, shift settings, the supply pins and the memories'
  places do not change.

The top therefore reads the new views and netlist at both corners and times
again every path to and from the block with its own drivers and loads,
rebalances the registers that face the block's ports to the new insertion
delays, takes the new chain description into its test program, and merges
the new GDS whole.

Changes for the top against release 1.2
---------------------------------------

- **Function.** CONFIG bits [19:16] are CQI_CAP (RW, reset 0, refused while
  BUSY like the rest of CONFIG, taken at START). With CQI_CAP = k in 1 to
  15, every subband and wideband CQI of a report is min(mapped CQI, k); 0
  leaves the CQI as mapped. ID reads 0x43510002, revision 2 in its low half.
  Nothing else the firmware or the streams see changes (interface
  specification, section Changes from release 1.2).
- **Pins and abstract.** Unchanged: the LEF view of rel13b is byte for byte
  that of release 1.2's base built in the same run, and the frozen check
  finds 0 changes on pins and outline.
- **Masks.** Only M2 to M7 and V1 to V6 differ from release 1.2 (12 layers);
  M1 and every layer below it, V7, M8, V8 and M9 are the same (mask
  comparison of the two GDS views, run record Functional ECO of release 1.3).
  The base layers of 1.2 serve 1.3 unchanged.
- **Netlist.** The same 89,666 cells: 81 spares now do the change's work, 8
  spare flops of them renamed to the new registers ``u_apb.reg_config[16..19]``
  and ``u_ctrl.cfg_cap_gap[0..3]``. The ``pclk`` chain 24 grows from 572
  to 576 flops with the CONFIG bits, chains 9, 10 and 14 take the core's
  copies (636, 637, 636), and one capture register moved from chain 2 (634)
  to chain 0 (636). Chains 0, 2, 9 and 14 now have an even length and no
  longer invert (section Scan): the test program's chain description, the
  build's ``scan/chains.txt``, changes with them. Shift settings and ports
  do not change.
- **Liberty.** 480 arcs at each corner, 429 of them at SS within 1 ps of
  1.2's. The larger differences (SS, FF):

  - ``pclk`` minimum period +65.3, +38.9 ps and ``presetn`` setup to
    ``pclk`` +51.3, +18.0 ps: the new CONFIG bits' paths, far inside the
    10 ns APB period;
  - ``clk`` maximum clock tree path +45.5, +16.1 ps (minimum tree path
    +0.1 ps at SS) and minimum pulse width +26.7, +2.8 ps: the 28 capture
    registers of the CQI now take their clock 63 ps later at SS (useful
    skew); the port registers do not move (clock table below);
  - clock-to-output of ``m_rpt_tdata[29]`` +5.3, +2.5 ps, ``apb_pready``
    +5.1, +2.7 ps and ``apb_prdata[23]`` +3.1, +1.4 ps: neighbouring nets
    routed again. The port budgets still pass at sign-off.
- **Figures that moved.** Setup at SS +24.4 to +17.1 ps inside the block;
  hold at FF +6.0 to +6.1 ps; workload power 66.25 to 66.27 mW; clock
  network at TT 3.601 to 3.606 mW; mean insertion of ``clk`` over all
  registers 245.9 to 246.2 ps at SS; port register spread 9.9 to 9.7 ps at
  SS; standby leakage 132.4 to 132.34 uW. The drop stays at 1.54%.
- **Spares left.** 1,200 of the 1,342 spares are free, every group still has
  its tie, and the free spare flops stay out of the chains. Round the 11
  groups that the change used, cells now lie up to 69.4 um from a free spare
  of some kinds (section Spare cells).
- Port budgets, resets and the shift settings do not change.

Changes for the top against release 1.1
---------------------------------------

- The pins, the outline, the keep-out and the abstract do not change: the
  LEF view of rel12 is byte for byte that of release 1.1 built again
  (base11), and the pin shapes of the two final DEFs are the same.
- The block carries 1,342 spare cells in 61 groups (section Spare cells). The
  netlist view has 89,666 cells, of which 1,342 are spares, against 87,599.
- The mean insertion delay of ``clk`` at the port registers falls from 248.4
  to 241.2 ps at SS (late), stays at 161.5 ps at FF, and the port registers'
  spread falls from 17.2 to 9.9 ps at SS. The top's tree for the registers
  that face the block's ports moves with it at SS (clock table below).
- Workload power is 66.25 mW against 66.29 mW. The drop on the supply pins
  stays at 1.54%. Standby leakage of the cells falls from 149.7 to 132.4 uW,
  since fewer cells are SLVT.
- Port budgets, resets and shift settings do not change.

Changes for the top against release 1.0
---------------------------------------

- The mean insertion delay of ``clk`` at the port registers falls from 344.2
  to 248.4 ps at SS (late) and from 216.2 to 161.6 ps at FF. The top's tree
  for the registers that face the block's ports must be rebalanced to the
  new figures of the clock table below.
- The clock tree paths of the Liberty views change with it (``clk`` at SS,
  smallest input slew: 168 to 277 ps, against 155 to 375 ps).
- ``pclk`` moves by under 35 ps at SS (112.7 ps late, against 146.3).
- Workload power falls from 67.2 to 66.3 mW. The drop on the supply pins
  stays at 1.54%.
- Nothing else the top sees changes: outline, keep-out, pins, grid, port
  budgets, resets and shift settings are as in release 1.0.

Views
-----

``make handoff`` builds the views into ``build/<run>/handoff/`` from the
final database. ``make views`` writes them again from the final database as
it stands, without remaking the stages before it, which a metal-only ECO
build needs. The views of rel24 are the ones described here.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - View
     - File
     - Contents
   * - Layout
     - ``cqi_engine.gds``
     - the final layout with the standard cells merged, and the nine SRAMs
       as empty cells (see Merging the memories)
   * - Abstract
     - ``cqi_engine.lef``
     - the bounding square (216 by 216 um, origin at its south-west corner),
       the pins, and an obstruction on every layer over the L alone
   * - Netlist
     - ``cqi_engine.v``
     - final, with the scan chains stitched, 91,583 cells (1,342 of them
       spares, all free) and 9 SRAMs, and no fill, decap or tap cells
   * - Timing
     - ``cqi_engine_ss.lib``, ``cqi_engine_ff.lib``
     - functional mode only, one corner each (SS at 0.63 V and 100 C, FF at
       0.77 V and 0 C), written from the block's constraints without their
       driving cells
   * - Parasitics
     - ``cqi_engine.spef``
     - the flow's extraction of the final layout
   * - Constraints
     - ``cqi_engine_func.sdc``, ``cqi_engine_shift.sdc``
     - the block's own constraints of each mode, as the timer read them

``make check-views`` holds the views to the final layout. The abstract, read
back, must have the final DEF's size, pin names, layers and positions, a
free notch, an obstruction over the L on M1 to M7 and the supplies on M9.
Every setup, hold and clock-to-output arc of the Liberty views must lie
within 1 ps or 1% of the block's own timing on the same netlist and
parasitics. On rel24 the abstract passes all six checks, and the 939 arcs at
each corner lie within 0.49 ps at SS and 0.40 ps at FF (rel23: 0.79 and
0.45 ps).

Outline and keep-out
--------------------

The outline is the bounding square with its north-east notch cut away. Its
sizes were fixed at RTL freeze from 63% utilization over the L and are
derived in the specification (section Floorplan). The views assume the block
placed in R0, so that the notch lies at the north-east.

.. list-table:: Outline of rel1 (um)
   :header-rows: 1

   * - Figure
     - Value
   * - bounding square, side S
     - 216.0, from (0, 0) to (216.0, 216.0)
   * - notch, side 0.548 S
     - 118.26, from (97.74, 97.74) to (216.0, 216.0)
   * - inner corner
     - (97.74, 97.74)
   * - outline vertices, counterclockwise
     - (0, 0), (216.0, 0), (216.0, 97.74), (97.74, 97.74), (97.74, 216.0),
       (0, 216.0)
   * - L area
     - 32,671 um2 (46,656 um2 less the notch's 13,985 um2)
   * - core
     - 1.08 inside the outline, so the core's inner corner is at
       (96.66, 96.66)

The abstract blocks every layer, from the base layers to M9, over the L's two
rectangles, (0, 0) to (216.0, 97.74) and (0, 97.74) to (97.74, 216.0). The
notch is free on every layer. The block holds no cell, wire or via in the
notch (the project's floorplan check fails a routed layout with a single
wire there), and
its own metal meets the notch's edges only at the 68 channel pins.

The top must hold this keep-out round the notch:

- Within 0.2 um of the notch's two inner edges the top draws no metal of its
  own, on any layer, except the wire that lands on each channel pin. That is
  the clearance that the block's routing obstruction kept from those edges
  during layout.
- Each landing wire meets its pin straight on, on the pin's layer and track:
  M5 running north from the notch's south edge, M4 running east from its
  west edge. Neighbouring pins are 0.576 um apart, 12 tracks of 0.048 um.
- Over the L the top draws nothing on any layer, except where its wires land
  on the block's pins. The supply connects at the M9 pins' ends (see Power
  grid).

The block's router marks each channel pin twice against the die's own
description of the notch, and the kit's DRC deck on a clip of int11's final
layout round the inner corner found nothing at those pins (run record Routing to GDS,
section Router markers at the notch). The top's DRC is the first check of
these pins with real metal in the notch.

Pins
----

Every signal pin is a 0.024 um square on M4 or M5, centred on one of its
layer's tracks (pitch 0.048 um, offset 0.012 um). The tables give each pin's
centre along its edge. Pins on the south and west edges straddle the edge.
Pins on the notch's edges stand wholly inside the die with one side on the
edge, so their centres are 0.012 um inside it (x or y = 97.728 um). The
tables are generated by ``scripts/pin_tables.py`` from rel1's final DEF, and
the script fails on a DEF without a PINS section.

Clocks and resets stand on the south edge 12 um west of the inner corner,
reports and APB on the south edge east of it, and the test ports low on the
west edge.

.. list-table:: South edge (y = 0.000 um), west to east, 120 pins, rel1
   :header-rows: 1
   :widths: 50 10 25 15

   * - Pins
     - Layer
     - x (um)
     - Pitch (um)
   * - ``clk``
     - M5
     - 85.740
     -
   * - ``rst_n``
     - M5
     - 87.756
     -
   * - ``pclk``
     - M5
     - 89.724
     -
   * - ``presetn``
     - M5
     - 91.740
     -
   * - ``m_rpt_tdata[0] to [31]``
     - M5
     - 99.756 to 113.148
     - 0.432
   * - ``m_rpt_tvalid``
     - M5
     - 113.580
     -
   * - ``m_rpt_tlast``
     - M5
     - 114.012
     -
   * - ``m_rpt_tready``
     - M5
     - 114.444
     -
   * - ``apb_paddr[0] to [11]``
     - M5
     - 118.860 to 123.612
     - 0.432
   * - ``apb_psel``
     - M5
     - 124.044
     -
   * - ``apb_penable``
     - M5
     - 124.476
     -
   * - ``apb_pwrite``
     - M5
     - 124.908
     -
   * - ``apb_pwdata[0] to [31]``
     - M5
     - 125.340 to 138.732
     - 0.432
   * - ``apb_prdata[0] to [31]``
     - M5
     - 139.164 to 152.556
     - 0.432
   * - ``apb_pready``
     - M5
     - 152.988
     -
   * - ``apb_pslverr``
     - M5
     - 153.420
     -

The channel samples take the notch's two inner edges, each run starting
2 um from the inner corner and ending 21.0 um from it, well inside the 30 um
that the floorplan keeps for them. ``s_chan_tdata[0]`` to ``[33]`` run east
along the notch's south edge. ``s_chan_tdata[34]`` to ``[63]``, then
``s_chan_tvalid``, ``s_chan_tuser``, ``s_chan_tlast`` and ``s_chan_tready``,
run north along its west edge. The estimator's pin order must follow.

.. list-table:: Notch's south edge (y = 97.740 um), west to east, 34 pins, rel1
   :header-rows: 1
   :widths: 50 10 25 15

   * - Pins
     - Layer
     - x (um)
     - Pitch (um)
   * - ``s_chan_tdata[0] to [33]``
     - M5
     - 99.756 to 118.764
     - 0.576

.. list-table:: Notch's west edge (x = 97.740 um), south to north, 34 pins, rel1
   :header-rows: 1
   :widths: 50 10 25 15

   * - Pins
     - Layer
     - y (um)
     - Pitch (um)
   * - ``s_chan_tdata[34] to [63]``
     - M4
     - 99.756 to 116.460
     - 0.576
   * - ``s_chan_tvalid``
     - M4
     - 117.036
     -
   * - ``s_chan_tuser``
     - M4
     - 117.612
     -
   * - ``s_chan_tlast``
     - M4
     - 118.188
     -
   * - ``s_chan_tready``
     - M4
     - 118.764
     -

On the west edge ``scan_in[i]`` and ``scan_out[i]`` alternate, each bus at
twice the pin pitch.

.. list-table:: West edge (x = 0.000 um), south to north, 52 pins, rel1
   :header-rows: 1
   :widths: 50 10 25 15

   * - Pins
     - Layer
     - y (um)
     - Pitch (um)
   * - ``test_mode``
     - M4
     - 6.012
     -
   * - ``scan_en``
     - M4
     - 6.588
     -
   * - ``scan_in[0] to [24]``
     - M4
     - 7.164 to 34.812
     - 1.152
   * - ``scan_out[0] to [24]``
     - M4
     - 7.740 to 35.388
     - 1.152

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. Its grid
has M1 and M2 follow-pin rails, M5 and M6 straps at 5.4 um, narrow M7 straps
under the M9 ones, and M8 and M9 straps 1.6 um wide at a pitch of 21.6 um
with 1.6 um between a ``VDD`` strap and its ``VSS`` neighbour (specification,
section Floorplan). The supply pins are the M9 straps, ten a rail, which run
north to south. Five pairs cross the corner square and the west leg, and
five cross the south leg and end 1.0 um short of the notch.

.. list-table:: Supply pins, rel1
   :header-rows: 1
   :widths: 10 8 8 10 24 12 28

   * - Pin
     - Layer
     - Straps
     - Width (um)
     - Centres (um)
     - Pitch (um)
     - Extent (um)
   * - ``VDD``
     - M9
     - 5
     - 1.600
     - x = 116.280 to 202.680
     - 21.600
     - y = 1.071 to 96.740
   * - ``VDD``
     - M9
     - 5
     - 1.600
     - x = 8.280 to 94.680
     - 21.600
     - y = 1.071 to 214.929
   * - ``VSS``
     - M9
     - 5
     - 1.600
     - x = 113.080 to 199.480
     - 21.600
     - y = 1.071 to 96.740
   * - ``VSS``
     - M9
     - 5
     - 1.600
     - x = 5.080 to 91.480
     - 21.600
     - y = 1.071 to 214.929

The M8 straps run east to west at the same pitch. They are not pins, since
the abstract blocks M8 over the L, and are given so that the top's own M8
and M9 straps beside the block can run in line with the block's.

.. list-table:: M8 straps of rel1
   :header-rows: 1

   * - Net
     - Centres, y (um)
     - Pitch (um)
     - Extent, x (um)
   * - ``VDD``
     - 8.28 to 94.68 (5)
     - 21.6
     - 5.896 to 203.48
   * - ``VSS``
     - 5.08 to 91.48 (5)
     - 21.6
     - 4.28 to 200.28
   * - ``VDD``
     - 116.28 to 202.68 (5)
     - 21.6
     - 5.896 to 95.48
   * - ``VSS``
     - 113.08 to 199.48 (5)
     - 21.6
     - 4.28 to 92.28

The top feeds the block at the ends of its M9 pins, which lie at y = 1.071 um
near the south edge for all ten pairs, at y = 214.929 um near the north edge
of the west leg, and at y = 96.740 um under the notch for the south leg's
five pairs. Its own M9 straps continue the block's on the same centres.

.. list-table:: Static drop inside the block, sign-off of rel24
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.7 V
     - Limit
     - Left for the top
   * - ``VDD``
     - 11.6 mV
     - 1.66%
     - 3%
     - 1.34% (9.4 mV)
   * - ``VSS``
     - 11.2 mV
     - 1.61%
     - 3%
     - 1.39% (9.8 mV)

The worst ``VDD`` drop lies at the SRAM of ``u_mi.g_table[3]``
(171.3, 75.2 um) and the worst ``VSS`` drop at the SRAM of
``u_mi.g_table[2]`` (162.7, 74.8 um), both as in release 2.3. In release 2.3
(rel23) the drops were 11.6 and 11.3 mV, under 71.34 mW of workload power
against 71.12 mW now.

Sign-off's ir check solves the grid statically under the workload's power at
TT, with ideal supplies at the ten M9 pin shapes of each rail, so the figures
are the drop inside the block counted from its pins. The drops of the two
levels add, so the top's own drop up to the block's pins must stay within
what is left of the 3%.

Clocks
------

``clk`` and ``pclk`` are asynchronous and need no balancing against each
other. The port budgets below count from the mean clock arrival at the
block's port registers. The top therefore balances the registers that launch
into and capture from these ports to the arrival at the block's clock pin
plus the mean insertion delay below. Any difference adds to or takes from
the budget one for one.

The figures are the project's own skew check on rel24's final layout with
its extracted parasitics, over every register that captures from or
launches to a port (scan ports included). Late arrivals carry the 5% late
derate of the constraints and early ones the 5% early derate. The 61 spare
flops have tied clocks and are not counted.

.. list-table:: Clock insertion delay at the port registers, rel24 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean, late
     - Spread, late
     - Mean, early
     - Spread, early
   * - ``clk``
     - SS
     - 159
     - 246.2
     - 26.0
     - 212.2
     - 23.5
   * - ``clk``
     - FF
     - 159
     - 163.1
     - 24.1
     - 141.7
     - 21.4
   * - ``pclk``
     - SS
     - 84
     - 110.3
     - 3.2
     - 94.0
     - 3.1
   * - ``pclk``
     - FF
     - 84
     - 72.6
     - 3.7
     - 62.7
     - 3.3

The spread is the largest distance of one register from the mean, against a
limit of 30 ps. On ``clk`` the latest port registers are eleven registers of
``s_chan_tdata`` (bits 51, 53, 54 and 56 to 63), which share one leaf of the
tree. The clock reaches them at 270.1 to 272.3 ps at SS (late), 23.9 to
26.0 ps after the mean (22.1 to 24.1 ps after it at FF). In rel23 it reached
the same registers at 270.3 to 271.8 ps, but the rest of the tree now comes
earlier. That leaf hangs below one of the buffers that the tree's root
drives, whose net also carries the clock taps of the R buffer's four
memories. The taps are added after the tree is built, and their long wires
slow that net (run record Release 2.4, section Port registers). The other
53 registers of ``s_chan_tdata`` lie between 1.4 ps before and 2.0 ps after
the mean at SS. The earliest port register is lane 2's at ``scan_in[11]``,
10.9 ps before the mean. The largest spread was 13.8 ps at SS and 10.4 ps at
FF in rel23. ``clk`` keeps 159 port registers. Chain 17 now begins and ends
at the registers of ``s_chan_tdata[39]`` and ``[52]``, which count as port
registers already, where in rel23 chain 12 began at the channel input's
ready register and chain 13 ended at the register of ``s_chan_tdata[29]``.

The Liberty views carry the whole tree as the clock pins' minimum and maximum
clock tree paths, which include the SRAM clock pins that the tree feeds early
on purpose. The top balances to the port register means above, not to those
bounds. The leaf recovery stage leaves the port registers' leaves as the
tree builder made them, so that it does not move their spread.

Inside the block, the mean insertion of ``clk`` over all 15,678 registers is
249.8 ps at SS and 165.0 ps at FF (clock network report of rel24; 261.3 and
172.4 ps in rel23). This meets the block's own target of at most 250 ps at
SS (specification, section Power and clock targets), with 0.2 ps to spare.
By leg, the mean at SS is 251.9 ps in the corner, 260.8 ps in the west leg
and 241.2 ps in the south leg. The clock network without the registers' pins
takes 3.790 mW at TT against its target of at most 3.92 mW (4.035 mW in
rel23). The project's clock network check (``make clock-network``) therefore
passes on rel24, where it failed on rel23. Sign-off does not hold either
figure.

Sign-off's clock check of rel24, which holds the port registers' skew to 5%
of the period, passed (largest 22.2 ps of 31.25 ps at SS, against
sign-off's mean arrival of 235.7 ps over 159 port registers; 15.2 ps in
rel23).

Resets
------

``rst_n`` (``clk``) and ``presetn`` (``pclk``) are active low, asserted
asynchronously and released through the block's own two-stage
synchronizers, so the top needs no synchronizer of its own. Each reset must
stay low for at least 30 ns (three ``pclk`` periods), and both clocks must
run while either reset is low (interface specification, section Resets, and
specification, section Clocks, resets and modes). The block bounds the
reset's path from its pin to the synchronizers to one core period itself,
so the top's reset net carries no port budget.

``s_chan_tready`` and ``m_rpt_tvalid`` (with ``rst_n``) and ``apb_pready``
(with ``presetn``) fall through the synchronizer's asynchronous clear and a
few gates, not at a clock edge, so that no port takes a transfer while the
logic behind it is in reset. These outputs fall within 240.4 ps
(``s_chan_tready``) and 213.9 ps (``m_rpt_tvalid``) of ``rst_n`` falling at
its pin, and 365.2 ps (``apb_pready``) of ``presetn``, at no clock edge
(``make reset-outputs``: static timing at SS with rel24's parasitics, through
the synchronizers' asynchronous clear). A neighbour that keeps running through
the reset must be reset with it, or the reset must be asserted from a
register on that neighbour's clock, with its path through the block timed.

Port budgets
------------

A budget is the time that a path may spend outside the block, counted from
the mean clock arrival at the block's port registers. An input must reach
its pin within the budget after the launching edge and must not change
before that edge. An output's path through the top, up to and including its
capture register's setup, must fit in the budget before the next edge, and
the top's hold at capture must be met with 0 ps outside the block. The
figures are those of the block's constraints and of the specification's
limits (APB 10 ns, both clocks 5 ns in shift). They do not depend on the
core clock's period, so they hold whether the top runs ``clk`` at 625 ps, the
period of sign-off, or at 678 ps.

.. list-table:: Port budgets outside the block, maximum (minimum 0 for every port)
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Shift
   * - ``s_chan_tdata``, ``s_chan_tvalid``, ``s_chan_tuser``,
       ``s_chan_tlast`` (in), ``s_chan_tready`` (out)
     - ``clk``
     - 270 ps
     - 270 ps
   * - ``m_rpt_tdata``, ``m_rpt_tvalid``, ``m_rpt_tlast`` (out),
       ``m_rpt_tready`` (in)
     - ``clk``
     - 340 ps
     - 340 ps
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata`` (in), ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr`` (out)
     - ``pclk``
     - 4.5 ns
     - 2.5 ns
   * - ``scan_in[0]`` to ``[23]``, ``scan_out[0]`` to ``[23]``
     - ``clk``
     - 135.6 ps
     - 1.0 ns
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``pclk``
     - 2.0 ns
     - 1.0 ns

The block was timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 2.0 fF. The Liberty views leave the driver out, so
the top's own drivers and loads count through the views' tables.
``m_rpt_tready`` is the one input that is not registered at its pin, since
it enables the report output register in the same cycle. ``s_chan_tvalid``,
``s_chan_tuser`` and ``s_chan_tlast`` are registered at their pins and also
reach the ``s_chan_tready`` register through a few gates (interface
specification, section Ports).

In rel24 sign-off's constraint check found these budgets in the block's
constraints (21 of 21 items), and its slack check timed them at SS, TT and FF
in both modes, with the extracted parasitics and 5% OCV. Every port path
meets its budget.

Scan
----

The block has full muxed scan. In shift the top sets the ports as below
(specification, section Clocks, resets and modes).

.. list-table:: Shift mode, rel24
   :header-rows: 1

   * - Setting
     - Value
   * - ``test_mode``
     - 1, static through the test, which bypasses the reset synchronizers
   * - ``scan_en``
     - 1 while shifting and 0 at capture, which forces every clock gate on
       while shifting
   * - ``clk``, ``pclk``
     - 200 MHz (5.0 ns) each
   * - chains 0 to 4, 6 to 10, 12 to 16 and 18 to 22, ``clk``
     - 653 flops each; each inverts, so ``scan_out[i]`` gives the complement
       of the bit shifted in
   * - chains 5, 11, 17 and 23, ``clk``
     - 654 flops each, not inverting
   * - chain 24, ``pclk``
     - 577 flops, inverting
   * - flops on chains
     - 16,253
   * - capture
     - functional timing

The chain lengths and inversions are from the project's scan shift check on
rel24's final netlist, which passed through all 25 chains at 200 MHz in 754
shift cycles. Every stage is an SDFH flop, whose QN inverts, so a chain
inverts when its length is odd. The build's ``scan/chains.txt`` lists every
chain's flops in order, and the test program takes its chain description
from it.

**Against release 2.3** synthesis and stitching are the same, so every flop
stays on its chain and every chain keeps its length and inversion. The
flow's step that picks each chain's first and last flops by their clock
arrival runs after the clock tree, and the new tree made it choose again.
Comparing the chain descriptions of rel23 and rel24 flop by flop, 16 chains
begin and 17 end at another flop, in 21 chains in all, and 78 flops sit at
another place in their own chain. Chains 6, 9, 22 and 24 keep rel23's order.
A test program of 2.3 must therefore be generated again from rel24's chain
description.

The Liberty views model the functional mode only (``test_mode`` and
``scan_en`` held at 0), so they hold no shift arcs and no shift clocks. The
top times scan flat. It reads the block's netlist and parasitics under its
instance and applies the block's shift constraints as written
(``cqi_engine_shift.sdc``), at SS and FF. Where the top only needs the
block's boundary, it meets the shift column of the port budgets above, which
the block's own shift timing holds (sign-off's slack check of rel24, shift
mode at SS, TT and FF). Both test ports are constants in each of
the block's modes, so the change of ``scan_en`` between shift and capture is
timed by the top's own test constraints and by nothing in the block.

Spare cells
-----------

From release 1.2 the block carries 61 spare-cell groups, 1,342 cells in all,
spread over the whole L so that every cell of the function has a spare of
each kind within 25 um (specification, section Spare cells and metal-only
ECO). A group holds 22 LVT cells: INVx1 (2), INVx4, BUFx2 (2), BUFx4, NAND2x1
(2), NOR2x1 (2), AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2, XNOR2x2, FAx1,
MAJx2, SDFHx1, TIEHIx1, TIELOx1 and the group's own tie cell. There is no
spare clock gate.

- The groups are named ``spare_gNN_<kind>_<index>``, with the tie cell
  ``spare_gNN_tie`` on net ``spare_gNN_tie_low``. They are fixed and tied:
  every input low, every output open, and the spare flops' clocks tied, so
  they draw no clock power and sit on no scan chain.
- The run record Spare cells of release 1.2 has a picture of the groups, and
  the spare check's table (``make spare-check``, ``checks/spares.tsv``) gives
  each group's place and the unit round it. In rel24 these are the QR unit
  12, lane 0 11, the draw generator 10, lane 1 9, lane 2 9, the MI unit 5,
  the R buffer 3 and the APB block 2.
- The netlist view holds the spares like any other cell. The top sees no pin
  or arc of theirs, and their leakage is in the power figures below.
- In rel24 every spare is free: 1,281 cells and the 61 group ties, with no
  spare flop on a chain. The spare check finds every one of the 90,241
  cells of the function within 24.00 um of a free spare of each kind, as in
  rel23. The farthest is an AND gate of the top level (``_09708_``) from
  its nearest free spare flop.
- The metal-only ECO rehearsal of ``make signoff`` moved one cell of each
  of 17 kinds to a spare near it and put a spare buffer on one net, on a
  copy of rel24, and routed the change in metal only (18 edits, 73 nets).
  Its whole sign-off gives SIGNOFF PASS (29 checks, the frozen check with
  3 of 3 items), setup +13.9 ps at SS and hold +5.9 ps at FF, and only the
  masks of M2 to M7 and V1 to V6 differ from rel24's masks.

A change of function after the base layers are frozen is made in metal only:

1. Write the change as edits (specification, section Spare cells and
   metal-only ECO): new gates of a spare kind, new registers on spare flops
   with their clock leaf and place in a chain, pins cut from nets, cells
   moved to a spare, or buffers.
2. ``make metal-eco BASE=build/<base> CHANGE=<file> BUILD=build/<eco>``
   maps each new gate onto the nearest free spare of its kind, routes the
   touched nets again, and writes the database, DEF, GDS, netlist and SPEF.
   The change record in ``metal_eco/change_record.txt`` names the spares
   used, the cells freed and the nets touched.
3. Resynthesize the changed RTL for the sign-off command's equiv check, and
   run a sign-off configuration with a ``[frozen]`` table, as
   ``signoff/cqi_engine_rehearsal.toml`` does, whose frozen check holds the
   base layers, pins and outline to the base. Release 1.3's commit keeps
   the CQI cap's configuration, patches and ``make cap-eco`` as a worked
   example.
4. A spare flop put to work takes a leaf of the clock tree near it; its skew
   against the other registers of that leaf and the scan chain it joins are
   judged by the sign-off run and the project's scan shift check.

Power
-----

Sign-off's power check takes the activity of the testbench's workload run (a
273-RB report over two hypotheses, the run that measures the throughput) and
the TT libraries in the functional mode. Its total adds the per-macro figures
of the specification's limits (1.1 mW per 256x128, 0.7 mW per 256x64 and
0.4 mW per 256x32 macro) to the Liberty power of the cells and SRAMs. In
rel22, rel23 and rel24 the workload runs ``clk`` at exactly 0.625 ns and
``pclk`` at 10.016 ns. The spare cells never switch, so their share is
their leakage alone.

.. list-table:: Power on the workload at TT, sign-off of rel22, rel23 and rel24 (mW)
   :header-rows: 1

   * - Part
     - rel22 (2.2)
     - rel23 (2.3)
     - rel24 (2.4)
   * - internal
     - 56.19
     - 56.48
     - 56.28
   * - switching
     - 6.74
     - 6.83
     - 6.80
   * - leakage
     - 1.32
     - 1.33
     - 1.34
   * - cells and SRAMs, from Liberty
     - 64.25
     - 64.64
     - 64.42
   * - SRAMs, per-macro figures
     - 6.70
     - 6.70
     - 6.70
   * - total
     - 70.95
     - 71.34
     - 71.12
   * - of which clock
     - 6.33
     - 6.62
     - 6.39
   * - of which SRAMs (estimate)
     - 46.62
     - 46.62
     - 46.62

The check passed in all three runs (4 of 4 items), and rel24 stays under the
speed grade's 72.6 mW. The workload took 107.95 us in each run, and
7,677 nJ in rel24 against 7,702 nJ in rel23 and 7,660 nJ in rel22. Against
rel23 the total falls by 0.22 mW, and the clock's share by 0.23 mW.

Standby leakage at TT (0.7 V, 25 C) is computed with the timer on the final
netlist and parasitics and the platform's TT libraries (``make leakage``),
instance by instance and summed by the cell name's threshold-voltage suffix,
with the spare cells' share apart. No activity is set, so each cell's leakage
is its average over input states. The block holds no RVT cells. base11 is
release 1.1 built again from ``90b5d00``, whose layout is rel11b's.

.. list-table:: Standby leakage at TT by threshold voltage (uW)
   :header-rows: 1

   * - Group
     - rel1 (1.0)
     - base11 (1.1)
     - rel12 (1.2)
     - rel13b (1.3)
     - rel20 (2.0)
     - rel21 (2.1)
     - rel22 (2.2)
     - rel23 (2.3)
     - rel24 (2.4)
   * - LVT cells
     - 83,228
     - 80,778
     - 85,733
     - 85,733
     - 87,869
     - 91,157
     - 88,081
     - 86,325
     - 86,881
   * - LVT leakage
     - 92.9
     - 89.0
     - 93.3
     - 93.32
     - 95.58
     - 99.14
     - 96.65
     - 95.29
     - 95.21
   * - SLVT cells
     - 5,205
     - 6,821
     - 3,933
     - 3,933
     - 2,832
     - 1,548
     - 3,019
     - 4,160
     - 4,702
   * - SLVT leakage
     - 41.2
     - 60.7
     - 39.0
     - 39.02
     - 27.15
     - 17.24
     - 29.01
     - 38.34
     - 45.20
   * - standard cells
     - 134.2
     - 149.7
     - 132.4
     - 132.34
     - 122.74
     - 116.38
     - 125.66
     - 133.63
     - 140.41
   * - of which spares (LVT)
     - \-
     - \-
     - 1.5
     - 1.46
     - 1.50
     - 1.50
     - 1.50
     - 1.50
     - 1.50
   * - SRAMs (estimate)
     - 1,160.1
     - 1,160.1
     - 1,160.1
     - 1,160.1
     - 1,160.1
     - 1,160.1
     - 1,160.1
     - 1,160.1
     - 1,160.1

In rel24 SLVT cells are 5.13% of the cells and 32% of the cells' leakage,
against 4.60% and 29% in rel23. Of the 6.78 uW added, 4.53 uW lie in the
clock tree (12.30 uW against 7.77 uW). Its SLVT cells rose from 182 to 464
(the project's SLVT share check), because the leaf recovery, within its
budget of 4 ps, turned 398 leaf buffers to LVT where rel23's turned 701
(leaf recovery logs of both runs). The spares add 1.1% to the cells'
leakage.
In rel13b the 1.46 uW counts the 1,334 cells that still bore spare names
after the CQI cap. The SRAM figure is 128.9 uW a macro, the same for all
three sizes, from their typical-only views.

The same report splits rel24's cells by unit, with the share of each unit's
leakage that lies in SLVT cells.

.. list-table:: Standby leakage at TT by unit, rel24
   :header-rows: 1

   * - Unit
     - Cells
     - Leakage (uW)
     - Share in SLVT cells
   * - ``u_qr``
     - 15,571
     - 20.61
     - 23.9%
   * - ``u_rbuf``
     - 823
     - 1.41
     - 15.2%
   * - ``u_draw``
     - 12,388
     - 20.63
     - 36.8%
   * - ``g_lane[0].u_lane``
     - 12,057
     - 18.00
     - 32.3%
   * - ``g_lane[1].u_lane``
     - 12,258
     - 17.78
     - 31.7%
   * - ``g_lane[2].u_lane``
     - 11,959
     - 17.24
     - 30.0%
   * - ``u_mi``
     - 5,177
     - 6.72
     - 11.8%
   * - ``u_apb``
     - 1,861
     - 2.41
     - 0%
   * - ``u_ctrl``
     - 1,740
     - 2.40
     - 1.0%
   * - spares
     - 1,342
     - 1.50
     - 0%
   * - clock tree
     - 871
     - 12.30
     - 94.1%
   * - scan enable tree
     - 367
     - 0.87
     - 0%
   * - hold buffers
     - 6,762
     - 5.64
     - 0%
   * - port buffers
     - 190
     - 0.16
     - 0%
   * - other repair cells
     - 3,664
     - 6.58
     - 50.2%
   * - top level
     - 4,553
     - 6.17
     - 2.6%
   * - total
     - 91,583
     - 140.41
     - 32.2%

Estimates
---------

The SRAMs' only timing and power views are typical, so these figures are
estimates:

- the SRAMs' share of the workload power, and so the total
- the static drop, whose SRAM currents come from that power
- the SRAM leakage above
- setup and hold on paths that start or end at an SRAM, at SS and FF, where
  the typical view is derated by 10% (specification, section Clocks, resets
  and modes), and the views' minimum period, which includes those paths.

The port budgets, the port register insertion delays and the standard cells'
leakage do not rest on the SRAM views.

Merging the memories
--------------------

The platform has no layout for the three SRAM macros, so the block's GDS
holds each as an empty cell of the macro's name, placed and oriented. The
top must merge the memories' layouts into its GDS under exactly these cell
names, each with its origin at the south-west corner of the macro's LEF size
box, as the LEF's foreign origin (0, 0) gives. The GDS database unit is
0.00025 um, that of the kit's cell libraries. Sign-off's layout checks take
the memories as black boxes with their LEF pins (LVS of rel24), so the
top's checks are the first to see them drawn.

.. list-table:: Memories in rel24, placed as in rel1 (origins at the south-west corner of the placed macro, um)
   :header-rows: 1

   * - Cell
     - Size
     - Instance
     - Origin
     - Orientation
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``u_rbuf.u_sram0_a.u_ram``
     - (1.080, 45.360)
     - MY
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``u_rbuf.u_sram0_b.u_ram``
     - (31.752, 45.360)
     - R0
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``u_rbuf.u_sram1_a.u_ram``
     - (1.080, 129.600)
     - MY
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``u_rbuf.u_sram1_b.u_ram``
     - (31.752, 129.600)
     - R0
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``u_draw.u_noise.u_ram``
     - (62.424, 2.160)
     - R0
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - ``u_mi.g_table[0].u_table.u_ram``
     - (127.656, 54.000)
     - R0
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - ``u_mi.g_table[1].u_table.u_ram``
     - (136.188, 54.000)
     - MY
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - ``u_mi.g_table[2].u_table.u_ram``
     - (158.544, 54.000)
     - R0
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - ``u_mi.g_table[3].u_table.u_ram``
     - (167.076, 54.000)
     - MY
