Functional ECO of release 1.3
=============================

Release 1.3 adds CQI_CAP to CONFIG and revision 2 of ID (interface
specification, section Changes from release 1.2) as a change of function in
metal only on the base layers of release 1.2. ``make signoff RECORD=1`` on a
clean checkout of ``e910bfc`` (build rel13) rebuilt the base, found it equal
to the committed fingerprint of rel12's base layers (394,868 components),
put the change on its final database and judged the change's configuration:
SIGNOFF PASS, 29 checks passing, with frozen judged, and 25 of its 26 own
checks passing (the LEF comparison's step failed on equal files, see below).
``0cfde67`` mends that step only; ``make signoff RECORD=1`` on a clean
checkout of it (build rel13b) is the release run. Its sign-off figures, as
recorded in ``runs/signoff.csv``, are rel13's to the last digit, and the
figures below are from rel13 unless rel13b is named.

The change and the cells it used
--------------------------------

The change file (``eco/cap_change.txt``) was written by hand from the base's
final netlist and the netlist of the patched RTL, in the steps below. Every
gate takes a named spare, and every new register a spare flop that takes the
register's name from the patched RTL's netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Step
     - Spares (groups)
     - What they do
   * - CONFIG[19:16]: ``u_apb.reg_config[16..19]``
     - 4 flops, 4 NAND2, 4 OAI22 (g13, g07, g14, g02)
     - the next state of reg_config[15:0], q while ``u_apb._1101_`` is high,
       else pwdata & ``net580``, on ``pclk`` leaves 1 to 22 um away
   * - read-back of bits 16 to 19
     - 4 INV, 4 OAI21, 1 NAND2 (same groups, g14)
     - bit 16 on its read value, bits 17 to 19 on the next state, qualified
       by the read-load enable
   * - ID 0x43510002
     - 2 NOR2, 1 INV, 1 INVx4 (g14)
     - ``u_apb._0589_`` (address 0x000) leaves bit 0 and joins bit 1
   * - ``u_ctrl.cfg_cap_gap[0..3]``
     - 4 flops, 4 OAI22, 4 NAND2, 4 INV; zero test 2 NAND2, NOR2, INV
       (g20 to g23)
     - ~CQI_CAP, or 0 for a cap of 0, taken at START, cleared by the core
       reset; each bit with its own load gate beside it
   * - count > limit
     - MAJ, 2 NAND2, 2 NOR2, AOI22, OAI21, OAI22, AOI21 (g01), 4 static INV
       and a NAND2 (g01, g07, g13)
     - X | c2 & Y, beside the adders, loading only their inverters
   * - selects and capped count
     - INVx4, BUFx4, 2 BUFx2, INV (g01); 2 AOI22, 2 OAI22, 2 BUFx4 and
       BUFx2, 2 INVx4, INV (g00, g06)
     - the select driven once to the two groups beside the loads, each mux
       driving its seven loads
   * - capture clock of ``cqi`` and ``packed_cqi``
     - BUFx2 and BUFx4 (g06)
     - 63 ps more clock at SS for the 28 registers, 50 ps of clock slew
   * - scan order and hold
     - 2 BUFx2 (g00), 2 BUFx2 (g21, g22)
     - the link into the 28 registers' run, and the two new links whose
       register hangs on a leaf some way off
   * - long static nets
     - 3 BUFx4 (g21, g23, g02)
     - the gap registers' hold term and two far outputs within the 320 ps
       slew limit

81 spares in 11 of the 61 groups do the work: 8 flops as registers, 14
INVx1, 5 INVx4, 8 BUFx2, 6 BUFx4, 14 NAND2, 5 NOR2, 1 AOI21, 5 OAI21, 3 AOI22,
11 OAI22 and 1 MAJ. The stage's change record lists each with its pins as
wired, and the spare check's after-change form found every one wired so.

.. image:: pictures/cap_eco_rel13.png
   :width: 640
   :alt: the spares used and the nets routed again by the CQI cap on rel13

Used spares by name
-------------------

The change record names each spare that the change used, with its pins as
wired; by group, the 81 are (each name is ``spare_<group>_<kind>_<index>``):

.. code-block:: text

   g00 aoi22_0 buf_x2_0 buf_x2_1 buf_x4_0 inv_x4_0 oai22_0
   g01 aoi21_0 aoi22_0 buf_x2_0 buf_x2_1 buf_x4_0 inv_x1_0 inv_x4_0 maj_0
       nand2_0 nand2_1 nor2_0 nor2_1 oai21_0 oai22_0
   g02 buf_x4_0 flop_0 inv_x1_0 nand2_0 oai21_0 oai22_0
   g06 aoi22_0 buf_x2_0 buf_x2_1 buf_x4_0 inv_x1_0 inv_x4_0 oai22_0
   g07 flop_0 inv_x1_0 inv_x1_1 inv_x4_0 nand2_0 nand2_1 oai21_0 oai22_0
   g13 flop_0 inv_x1_0 inv_x1_1 nand2_0 oai21_0 oai22_0
   g14 flop_0 inv_x1_0 inv_x1_1 inv_x4_0 nand2_0 nand2_1 nor2_0 nor2_1
       oai21_0 oai22_0
   g20 flop_0 inv_x1_0 nand2_0 oai22_0
   g21 buf_x2_0 buf_x4_0 flop_0 inv_x1_0 nand2_0 oai22_0
   g22 buf_x2_0 flop_0 inv_x1_0 inv_x1_1 nand2_0 nand2_1 nor2_0 oai22_0
   g23 buf_x4_0 flop_0 inv_x1_0 nand2_0 nand2_1 oai22_0

Timing
------

In the base the count of thresholds passed (``u_mi._0936_`` to ``_0949_``,
the outputs of the popcount's last adders) reaches its 28 loads with 88 to
133 ps of setup slack at SS, and the cap's compare and select had to fit in
that. The first mappings did not:

.. list-table::
   :header-rows: 1

   * - Build
     - Mapping
     - Setup, stage report (ps)
     - Cause and fix
   * - cap1
     - ripple carry of count + ~cap over three groups
     - -303
     - a far load on an adder's SN output took it from 57 to 204 ps; the
       chain crossed two groups 30 um apart
   * - cap2
     - split on c2 near the adders, ``cap != 0`` folded into the limit
     - -168
     - the limit's static logic (4 levels over 60 um) sat on the path;
       another adder output loaded (112 ps)
   * - cap3
     - the core keeps ~cap (0 for none), so the limit is the flops' QN
     - -112
     - the compare near the adders is short, but the selects, the muxes and
       seven far loads each cost 50 to 80 ps
   * - cap4
     - cap3 with the 28 capture registers one BUFx2 later
     - +15.0 (sign-off +17.2)
     - 87 ps of clock slew at TT on the 28 (sign-off clocks, at most 60);
       16 pins over 320 ps on ``u_ctrl._0559_`` (electrical)
   * - cap5
     - a BUFx2 into a BUFx4 for the clock, a BUFx4 on the hold term
     - +10.5 (sign-off +16.0)
     - two spare tie cells counted as added cells (frozen cells_added 10);
       two far static nets over 320 ps
   * - cap6 (rel13)
     - no spare tie cell, x4 buffers on the far nets
     - +10.0 (sign-off +17.1)
     - none

cap1 to cap5 were development builds on a copy of the rebuilt base; each
started again from the base's final database with the revised change file, so
none of them left anything in the base. The capture clock is useful skew: the
28 registers that take the capped CQI (``u_mi`` report word and the packed
copy) hang on a spare BUFx2 into a spare BUFx4 off their own leaf, which gives
them 63 ps more clock at SS. Hold into the 28 at FF is 12.4 ps after the
skew (33 ps before), from the stage report of cap6.

Before and after
----------------

Sign-off figures of the base (rel12, release 1.2) and of the change (rel13);
the own checks' figures come from ``make signoff`` on each build.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel12 (base)
     - rel13 (change)
   * - setup, func SS / TT / FF (ps)
     - +24.4 / +120.5 / +155.9
     - +17.1 / +120.7 / +156.6
   * - hold, func SS / TT / FF (ps)
     - +22.6 / +13.9 / +6.0
     - +22.6 / +13.9 / +6.1
   * - setup, shift SS (ns)
     - 2.194
     - 2.189
   * - clock skew, clk (sign-off clocks, ps)
     - 47.9
     - 85.9 (the 63 ps of useful skew)
   * - clock slew, worst at TT (ps, limit 60)
     - 45.8
     - 49.6
   * - port-register skew, sign-off / own SS / own FF (ps, limit 30)
     - 11.7 / 9.9 / 8.7
     - 11.5 / 9.7 / 8.6
   * - mean insertion of clk at SS, own (ps, limit 250)
     - 245.9
     - 246.2
   * - clock network at TT, own (mW, limit 3.611)
     - 3.601
     - 3.606
   * - workload power (mW, limit 66.62)
     - 66.251
     - 66.267
   * - drop (%)
     - 1.54
     - 1.54
   * - standby leakage at TT, own (uW)
     - 132.4
     - 132.34 (spares 1.46)
   * - wire (um) / vias
     - 653,257 / 872,987
     - 655,525 / 873,994
   * - placed cells / cell area (um²)
     - 89,666 / 13,390.0
     - 89,666 / 13,390.0
   * - registers (sign-off design)
     - 15,816
     - 15,824
   * - scan shift (own)
     - 25 chains, 15,812 flops
     - 25 chains, 15,820 flops, 737 cycles
   * - SLVT share, own (%)
     - 4.4
     - 4.39

Setup at SS lost 7.3 ps. In sign-off's SS setup report the five worst
paths of rel13 all start at ``u_mi.above[8]`` and end on the capture
registers (``packed_cqi[0]`` at +17.1 ps, ``cqi[0]`` at +20.9 ps), through
the popcount and the cap's compare and select; rel12's worst, +24.4 ps, was
``u_qr.g_square[3].u_square`` low to high half. The rise of clock skew is the useful skew itself; the clocks
check judges port skew and slew, both within their limits.

Nets routed again, by layer
---------------------------

``make route-changes`` compares each net's wire in the base's and the
change's final DEF. 167 nets were routed again, 81 of them new (the spares'
nets and the renamed register outputs); the rest are the touched nets and
neighbours that the router moved.

.. code-block:: text

   nets rerouted: 167 (81 new)
   layer  before_um  after_um
   M2         319.2     395.3
   M3         454.8     608.0
   M4         402.9    1188.0
   M5         225.5     849.6
   M6         361.0     796.4
   M7          27.0     221.6
   total     1790.5    4058.9

Sign-off's routing figures agree: 2,268 um more wire, all of it on M2 to M7,
and 1,007 more vias.

Changed masks
-------------

``make mask-compare`` compares the change's GDS with the rebuilt base's,
layer by layer (the base's layers were first checked against the committed
fingerprint of rel12's base). Twelve layers differ, all metal and via from
M2 to M7; none below M1 differs, and M1, V7, M8, V8 and M9 are the same.

.. code-block:: text

   layer    name             shapes base   shapes new  xor polygons     xor um2  result
   19/0     M1 drawing           1929347      1929423             0      0.0000  same
   20/0     M2 drawing           1194320      1194783          1151      6.7043  differs
   21/0     V1 drawing           2864788      2864864           840      0.2722  differs
   25/0     V2 drawing            409444       409672          1656      0.5365  differs
   30/0     M3 drawing            813581       814303          1031     11.9537  differs
   35/0     V3 drawing            143426       143684           844      0.3646  differs
   40/0     M4 drawing            300016       300883           652     30.8695  differs
   45/0     V4 drawing             93924        94216           600      0.3456  differs
   50/0     M5 drawing            164680       165357           373     23.5193  differs
   55/0     V5 drawing             30074        30163           249      0.1912  differs
   60/0     M6 drawing             63245        63475           164     31.9850  differs
   65/0     V6 drawing             30151        30215           100      0.1024  differs
   70/0     M7 drawing             22476        22571            43      8.0226  differs
   masks: 12 layers differ ... none below M1

M1 holds 76 more shapes in the change's GDS, but they lie wholly on the
base's M1: the merged layer is the base's and the XOR is empty, so the M1
mask is unchanged. Which shapes they are (the router's patches at pins are
the likely source) was not traced. The comparison counts a layer as changed
by its merged shapes, as the mask is drawn.

The frozen figures
------------------

Sign-off's frozen check pairs cells by name. It found 0 changes on base
layers, pins and outline, and these figures:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   cells_added 8, cells_removed 8, cells_moved 0, cells_resized 0, nets_rerouted 167

The 8 removed cells are the spare flops ``spare_g02_flop_0``,
``spare_g07_flop_0``, ``spare_g13_flop_0``, ``spare_g14_flop_0``,
``spare_g20_flop_0``, ``spare_g21_flop_0``, ``spare_g22_flop_0`` and
``spare_g23_flop_0``, and the 8 added cells are the same instances under the
register names that the patched RTL's netlist gives them:
``u_apb.reg_config[16..19]`` and ``u_ctrl.cfg_cap_gap[0..3]``. Each keeps its
master (SDFHx1), place and orientation. Gates keep their spare names, so they
count as neither. The configuration's goals set cells_added and cells_removed
to exactly 8 and cells_moved and cells_resized to 0; cap5 read 10 added
cells, from two spare tie cells whose base copies the netlist leaves out, and
the change was remapped without them.

Spares after the change
-----------------------

The spare check's after-change form (``make spare-check`` with the change
record) keeps its bars on the free spares and finds every used spare wired as
recorded:

.. code-block:: text

   used spares 81, freed cells 0, free spares 1200
   wiring: 261 pins of used spares as recorded
   ties: 2382 inputs of free spares on tie nets, 61 group tie nets
   scan: 53 free spare flops, 0 in a chain; 8 used spare flops, 8 in a chain
     kind      free  used  worst_um  beyond
     inv_x1     108    14     40.80    4934
     inv_x4      56     5     51.70    4840
     buf_x2     114     8     53.08    2164
     buf_x4      55     6     51.35    2537
     nand2      108    14     36.50    3990
     nor2       117     5     32.32     867
     aoi21       60     1     26.19       6
     oai21       56     5     54.24    6191
     aoi22       58     3     52.95    2606
     oai22       50    11     69.44   14564
     xor2        61     0     23.33       0
     xnor2       61     0     24.19       0
     fa          61     0     22.82       0
     maj         60     1     25.03       1
     flop        53     8     44.60    9617
     tiehi       61     0     23.35       0
     tielo       61     0     23.49       0

The 25 um bar binds the base as built (specification, section Spare cells and
metal-only ECO). After the change, the cells round the 11 used groups are
farther than 25 um from a free spare of the kinds used there: 15,378 cells
for some kind, worst 69.44 um to a free OAI22. The check lists them in its
table; a next change round ``u_apb``, ``u_ctrl`` and ``u_mi`` would use the
neighbouring groups, at up to 70 um.

Excerpts of the reports
-----------------------

Sign-off of the change's configuration, rel13:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 344 s
   PASS  slack        42 of 42 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  clocks       16 of 16 items passed, 685 s
   PASS  power        4 of 4 items passed, 809 s
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS cqi_engine-cap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same build:

.. code-block:: text

   SIGNOFF PASS cqi_engine-cap: 30 passed; not applicable: antenna, rebuilt, levels, faults

Scan shift on the change's netlist:

.. code-block:: text

   SCAN PASS: 25 chains, 15820 flops, 737 cycles at 200 MHz

Liberty difference at SS against the base's views (480 arcs, 429 under
1 ps):

.. code-block:: text

   65.26   pclk            pclk      minimum_period
   51.30   presetn         pclk      setup_rising
   45.54   clk             -         max_clock_tree_path
   26.72   clk             clk       min_pulse_width
   12.35   clk             clk       minimum_period
    5.35   m_rpt_tdata[29] clk       rising_edge
    5.14   apb_pready      pclk      rising_edge
    3.14   apb_prdata[23]  pclk      rising_edge

The pclk and presetn arcs are the new CONFIG bits' paths (at a 10 ns pclk),
the clk tree arcs are the useful skew, and the m_rpt_tdata and APB arcs moved
with the rerouting of neighbouring nets.

What failed or went unchecked
-----------------------------

- cap1 to cap5 failed as the timing table says; rel13 is the first build
  whose change passed every check.
- On rel13 the own check that compares the change's LEF with the base's
  failed although the two files were byte-identical: ``cmp`` prints nothing
  for equal files and the step's judge read the empty log as a failure. The
  step now prints its own line; ``0cfde67`` holds the fix, and rel13b is
  ``make signoff RECORD=1`` on it.
- The flow's final DRC tool row still stands: the router's own check shows
  the 136 notch markers on the base and on the change alike, and sign-off's
  drc check passes.
- The bench tests a subset of the (CQI_CAP, mapped CQI) pairs; sign-off's
  equiv check proves the final netlist against the patched RTL's netlist for
  all of them. The mutants that sign-off draws did not land in the new cap
  logic on rel13 (it picks 30 of its own).
- The SRAMs' timing stays an estimate (typical views only).
- The own cone simulation used while writing the change file is not part of
  the project; the proofs judge the change.

The rehearsal with the extended stage
-------------------------------------

The stage gained named spares, registers, scan edits and clock buffers for
this change. Its rehearsal of release 1.2 was run again with it (reh13):
``make metal-eco`` with the rehearsal's change on a copy of rel12's base
(44 s), then the whole ``signoff run signoff/cqi_engine_rehearsal.toml -D
build=build/reh13``, and the scan shift and spare checks on it.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 272 s
   SIGNOFF PASS cqi_engine-rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN PASS: 25 chains, 15812 flops, 735 cycles at 200 MHz
   SPARE PASS: 1,342 spare cells in 61 groups, 1 used (buf_x2 1), 1,280 free, 61 group ties
   nets rerouted: 116 (1 new)

Frozen reads 0 changes on base layers, pins and outline, 0 cells added,
removed or resized, 32 cells counted as moved (cells that traded names with
their spares) and 116 nets routed again, as on reh12. Setup is +24.40 ps and hold +5.89 ps, reh12's figures.
