Metal-only ECO rehearsal
========================

The metal-only ECO stage (specification, section Spare cells and metal-only
ECO) was rehearsed on a copy of release 1.2. reh12 is
``make metal-eco BASE=<rel12> CHANGE=runs/rehearsal_change.txt``, judged by
the whole ``signoff run signoff/cqi_engine_rehearsal.toml -D
build=build/reh12 --record``. It is not released. The base is built by the
release commit ``cded0ce``; the stage as rehearsed, which trades the names of
a moved cell and its spare, is that of commit ``15655ce``.

The change
----------

The change keeps the function and puts every spare kind to work.
``make rehearsal-change`` wrote it from sp5, whose final layout is rel12's
byte for byte. For each kind it takes the cell of that very master closest to
a spare of it, among the cells whose pins keep 40 ps of setup and 15 ps of
hold slack, and moves it there. One net with a single load and 508 ps of
setup slack gets a spare buffer.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell moved
     - Spare whose sites it took
     - Distance (um)
   * - ``inv_x1``
     - ``g_lane[0].u_lane._16353_``
     - ``spare_g58_inv_x1_0``
     - 0.16
   * - ``inv_x4``
     - ``rebuffer508``
     - ``spare_g13_inv_x4_0``
     - 0.81
   * - ``buf_x2``
     - ``input84`` (an input port buffer)
     - ``spare_g02_buf_x2_0``
     - 0.27
   * - ``buf_x4``
     - ``scan_en_mid_13``
     - ``spare_g25_buf_x4_0``
     - 0.38
   * - ``nand2``
     - ``_07161_``
     - ``spare_g32_nand2_1``
     - 0.32
   * - ``nor2``
     - ``u_mi._3821_``
     - ``spare_g24_nor2_1``
     - 0.32
   * - ``aoi21``
     - ``g_lane[2].u_lane._22818_``
     - ``spare_g18_aoi21_0``
     - 0.59
   * - ``oai21``
     - ``u_qr._19013_``
     - ``spare_g43_oai21_0``
     - 0.43
   * - ``aoi22``
     - ``g_lane[1].u_lane._21111_``
     - ``spare_g14_aoi22_0``
     - 1.03
   * - ``oai22``
     - ``u_qr.u_input._0643_``
     - ``spare_g35_oai22_0``
     - 0.32
   * - ``xor2``
     - ``g_lane[1].u_lane._21984_``
     - ``spare_g15_xor2_0``
     - 0.59
   * - ``xnor2``
     - ``g_lane[2].u_lane._22091_``
     - ``spare_g10_xnor2_0``
     - 0.81
   * - ``fa``
     - ``g_lane[0].u_lane._14104_``
     - ``spare_g58_fa_0``
     - 0.43
   * - ``maj``
     - ``g_lane[0].u_lane._22263_``
     - ``spare_g55_maj_0``
     - 0.49
   * - ``flop``
     - ``g_lane[1].u_lane.draw_q[260]``
     - ``spare_g09_flop_0``
     - 0.32
   * - ``tiehi``
     - the tie of ``u_pclk_reset_sync.stage1``
     - ``spare_g01_tiehi_0``
     - 6.80
   * - ``tielo``
     - a tie of ``u_rbuf.wdata_b[125]``
     - ``spare_g50_tielo_0``
     - 1.35
   * - buffer
     - on net ``_05719_``
     - ``spare_g41_buf_x2_0`` (used)
     - 2.16

A moved cell and its spare trade names, so each freed cell, tied to the
spare's group, now bears the spare's name and the function keeps its own.
The first rehearsal kept the names where they were: the sign-off command's
equiv and rtl checks then found ``draw_q[260]`` with a tied clock and no
partner for ``spare_g09_flop_0``, and failed on it and on
``r12_q_q[12]``, which it feeds. With the names traded, the register stays on
its scan chain in its place and both checks pass.

Sign-off of the rehearsal
-------------------------

::

   PASS  frozen       3 of 3 items passed, 368 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed, 798 s
   PASS  slack        42 of 42 items passed, 304 s
   SIGNOFF PASS cqi_engine-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check keeps the base layers, the pins and the outline against
rel12's final DEF: 0 changes on each, 0 cells added, removed or resized, and
32 cells that it counts as moved, which are cells that traded names; the
base-layer item compares masters and places and finds them unchanged. The project's own checks on reh12:

- scan shift: ``SCAN PASS: 25 chains, 15812 flops, 735 cycles at 200 MHz``,
  through the chain in which ``draw_q[260]`` now sits at the spare's sites;
- spare check with the change record: ``SPARE PASS``, 1,342 spares, 1 used
  (the buffer), worst reach 24.19 um;
- floorplan and scan targets: met, 61 spare flops left out.

.. list-table:: Rehearsal against its base (sign-off)
   :header-rows: 1

   * - Figure
     - rel12
     - reh12
   * - setup at SS, func (ps)
     - +24.41
     - +24.40
   * - setup at FF, func (ps)
     - +155.9
     - +155.5
   * - hold at FF (ps)
     - +6.02
     - +5.89
   * - hold at SS (ps)
     - +22.6
     - +22.6
   * - port register skew at SS (ps)
     - 11.70
     - 11.71
   * - workload power (mW)
     - 66.251
     - 66.252
   * - clock power (mW)
     - 5.977
     - 5.977
   * - static drop
     - 1.54%
     - 1.54%
   * - wire (um)
     - 653,256.9
     - 653,280.9
   * - vias
     - 872,987
     - 873,019

What the router changed
-----------------------

The stage touched 73 nets. The router wired 116 nets anew (``make
route-changes``, and the frozen check's nets_rerouted): 72 of the touched
ones, one of them new, and 45 neighbours that it moved to make room, four of
them clock nets. Their wire by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before (um)
     - After (um)
   * - M2
     - 389.2
     - 408.4
   * - M3
     - 763.2
     - 789.4
   * - M4
     - 491.4
     - 499.9
   * - M5
     - 791.1
     - 781.7
   * - M6
     - 565.5
     - 552.9
   * - M7
     - 760.4
     - 752.4
   * - total
     - 3,760.9
     - 3,784.9

The stage took 43 s, and its detailed routing ended at the 136 notch markers
of the base (run record Routing to GDS, section Router markers at the notch),
with fill left where it was. It needs the cells' timing views loaded even
though it times nothing: without them the global router found no changed
net at the end of its incremental step, and the detailed router, without
guides for them, went from 270 to over 3,000 markers on a two-edit change
(trial runs on sp1).

CI
--

CI runs the rehearsal's change on a copy of its own build through routing
and the sign-off command's frozen check (steps ``rehearsal`` and
``rehearsal_frozen``). On a clean clone of ``ee5d29f`` the whole of CI took
26.3 minutes (11 passed, 0 pending, 0 failed), within its 30 minutes.

What was not checked
--------------------

- Only a change that keeps the function was rehearsed. A change of function
  also needs the resynthesized netlist as the sign-off configuration's
  ``files.synth``; that path was not tried.
- The ``gate`` and ``cut`` edits ran only inside ``move`` and ``buffer``,
  not on their own.
- A spare flop used as a new register, rather than in a moved one's place,
  joins no scan chain by itself.
