Layout of release 2.1
=====================

The mended RTL of release 2.1 (run record Function of release 2.1) changes
the QR unit's noise floor, widens z to 18 bits through the draw generator,
the draw bus and the lanes, and touches the channel input and the START
handshake. The block was synthesized and laid out anew at 625 ps in release
1.3's outline, pins and grid. This record gives the runs that decided the
flow's two changes and the release run.

First layout of the mended RTL (f1)
-----------------------------------

``make final`` on the mended RTL with release 2.0's flow missed the clock:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ns)
   * - after the tree
     - -277.0
     - -
   * - global route
     - -201.1
     - -
   * - final
     - -204.0
     - -12.76

Synthesis drew 85,293 cells (area 19,551 um2, 15,981 registers) against
79,411 (18,921 um2) for release 2.0's RTL on the same flow (ci_base, the CI
build of 2.0.1). Only about 160 of the new registers and some hundred cells
follow from the RTL (the draw bus and the z registers); the rest is a
different draw of the same function: 2,354 full adders against 3,161 and
6,363 XOR and XNOR cells against 4,686, in units the RTL did not touch as
well (the Gram stage grew 7.5%). The synthesis estimate read the netlist as
faster (14 ps short of 625 ps, against 37 ps), but the layout did not. Global
route left an overflow of 945 in its first pass against 97 for ci_base, and
342 failing endpoints were spread over the lanes' slicer products
(-76 ps), the draw generator's noise rotation (-72 ps), the QR dividers
(-41 ps) and, worst, the R' scaling.

The scaling's worst path ran from ``u_draw.scale_factor[9]`` to
``u_draw.scale_high[19]``: 20 cells, 760 ps of arrival after the clock, and
274 um of Manhattan distance between successive cells along a path whose
registers lie 10 um apart. The synthesized path without wires is 483 ps.
``raw``, the shift register whose low word feeds the multipliers, had
followed the far bank's read data to a median of y = 141 um, while the
products sat at y = 42 um and the bank registers further east (in ci_base
``raw`` sat at a median of y = 54 um, beside the products).

Fixes
-----

Two changes, each aimed at one cause:

- The floorplan anchors the scaling's registers (the low word of ``raw``,
  the factor and both products, 78 registers) in a box beneath the R
  buffer's near bank, west of the noise table, during global placement, as
  the lanes' registers are anchored. With f1's netlist (f2) the scaling
  left the worst list: after the tree the worst path was -154.4 ps in the MI
  unit's sums, -101.2 ps at global route (TNS -8.3 ns). The netlist's spread
  stayed.
- Synthesis takes the area goal. Of the goal's and two seeds' draws of the
  same text (synthesis only, then layout of the two nearest to release
  2.0's size):

  .. list-table::
     :header-rows: 1

     * - Synthesis
       - Cells
       - Area (um2)
       - Estimate
       - After the tree / global route / final (ps)
       - Final hold, SLVT
     * - balanced, seed 0 (f1, f2)
       - 85,293
       - 19,551
       - 14 ps short
       - -277 / -201 / -204 (f1); -154 / -101 / - (f2)
       - -
     * - balanced, seed 1
       - 78,266
       - 18,838
       - 86 ps short
       - not laid out
       - -
     * - balanced, seed 2 (f_seed2)
       - 78,884
       - 18,903
       - 67 ps short
       - +11.0 / +14.5 / +14.0
       - +7.9 ps, 4.47%
     * - area (f_area)
       - 82,499
       - 19,268
       - 17 ps short
       - +12.1 / +14.9 / +14.0
       - +8.9 ps, 1.67%

  A seed is only a draw; the goal answers the cause (sums and products
  built compact rather than fast by an estimate that the layout does not
  honour), meets the clock with more margin before the ECO, and leaves the
  fewest SLVT cells. The area goal's netlist has 3,088 cells (1.8% of
  area) more than release 2.0's RTL drew on the balanced goal.

Both f_seed2 and f_area routed with the notch's 136 router markers only.

Release run (rel21)
-------------------

``make signoff RECORD=1`` on a clean checkout of commit ``72aa59c`` (build
rel21) synthesized the same netlist as f_area and laid out the same final
DEF, byte for byte. The flow's final stage report read +14.0 ps of setup and
+8.9 ps of hold; the notch's 136 router markers and no other.

Sign-off, ``signoff run signoff/cqi_engine.toml`` inside the driver:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  coverage     13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.014188 ns (at least 0), m_rpt_tready to u_mi.u_fifo.count[4]$_DFFE_PP_/D
   slack hold/func/FF 0.008835 ns (at least 0), u_qr.u_gram.acc_bi_q[2]$_DFFE_PP_/QN to u_qr.s2_br_neg$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk 0.016449 ns (at most 0.03125), 0 of 161 port registers over
   power total 71.04 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 1.6587 % (at most 3), 11.6 mV at u_mi.g_table[3].u_table.u_ram
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 90 % (at least 70), 18 of 20 caught
   coverage lines 99.942 % (at least 90), 1725 of 1726 covered
   coverage branches 99.201 % (at least 90), 745 of 751 covered

The six uncovered branches are ``rtl/cqi_mi.sv`` line 512 (as in release
2.0.1) and four selects that the noise floor made unreachable: the P and Q
overflow selects (``rtl/cqi_qr.sv`` lines 180 and 181) and the saturation of
the r12 rounding (``rtl/cqi_qr_round.sv`` lines 47 and 48). They are left
uncovered, not excluded, in this release.

Own checks of the driver on rel21:

.. code-block:: text

   clock_network              PASS  insertion 242.2 ps at SS, tree 3.839 mW at TT
   power_report               PASS  every part, class and the total within 0.5% of sign-off's figures
   scan_shift                 PASS  SCAN PASS: 25 chains, 15977 flops, 742 cycles at 200 MHz
   four_state                 PASS  6 of 6 runs pass (RTL, synthesized and final netlists)
   equiv                      PASS  1 of 1 proof equivalent
   equiv_selftest             PASS  proof on the faulty copy: exit 2 (Verdict: INCONCLUSIVE), points that differ: 1, with west_ret_idx[0][22]$_DFF_P_
   skew_SS                    PASS  largest spread 18.3 ps (limit 30.0)
   skew_FF                    PASS  largest spread 7.5 ps (limit 30.0)
   slvt_share                 PASS  SLVT share 1.67 % (limit 25 %)
   l_utilization              PASS  utilization over the L 67.8 %
   spares                     PASS  SPARE PASS: 1342 spare cells in 61 groups, 1.45 % of 92714 placed cells, worst reach 23.95 um (limit 25)
   leakage                    PASS  cells 116.38 uW, of which spares 1.50 uW
   views_liberty_SS           PASS  LIBERTY PASS: 939 arcs at SS within 1 ps or 1%, largest difference 0.69 ps
   views_liberty_FF           PASS  LIBERTY PASS: 939 arcs at FF within 1 ps or 1%, largest difference 0.47 ps
   lef_release13              PASS  LEF COMPARE PASS: outline and 242 pins identical to lef_release13.txt; obstructions identical on all 20 layers

The metal-only ECO rehearsal on a copy of rel21, inside the driver:

.. code-block:: text

   rehearsal_change           PASS  rehearsal change: 17 cells moved, buffer on _05162_
   rehearsal_eco              PASS  metal eco: 18 edits, 70 nets touched
   rehearsal_signoff          PASS  SIGNOFF PASS; PASS frozen 3 of 3 items passed
   rehearsal_spares           PASS  SPARE PASS: 1,342 spare cells in 61 groups, 1 used (buf_x2 1), 1,280 free, 61 group ties
   rehearsal_masks            PASS  masks: 12 layers differ: M2 to M7 and V1 to V6; none below M1
   signoff: 29 of 29 checks pass, 0 fail

Its sign-off reads setup +13.5 ps at SS and hold +8.8 ps at FF. The driver
took 165 minutes, against 85 for release 2.0.1: two CI runs ran beside it,
and the gate-level simulation of the longer bench ended 90 minutes into
the rehearsal's sign-off (41 minutes into the base's).

Against release 2.0 (rel20): setup +14.2 ps against +12.5 ps, hold at FF
+8.8 against +6.9 ps, insertion 242.2 against 238.1 ps, clock network
3.839 against 3.772 mW (bar 3.92), workload 71.04 against 70.60 mW (bar
72.6), SLVT 1.67% against 3.12%, leakage 116.4 against 122.7 uW, 92,705
against 90,701 cells. The layout picture is ``runs/pictures/final_rel21.png``
(openroad's ``save_image -width 800`` on rel21's final DEF; the README's small
picture is the same at 320 pixels).

.. image:: pictures/final_rel21.png
   :width: 400

