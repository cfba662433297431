Release 2.2
===========

Release 2.2 mends the START race of design review row 34 in the APB side's
handshake, covers the QR rounding's negative saturation with a new case, and
holds correlated columns in the model's range check. The block was
synthesized and laid out anew at 625 ps with release 2.1's flow.

START race
----------

With ``rst_n`` low for 30 to about 31 ns and falling just before the
``pclk`` edge that drives a START's setup phase, the APB side took the START
while its core-reset synchronizer still read 0. One cycle later it saw the
reset, and in the same cycle it raised the request and noted the reset. The
request reached the core after the core had left reset, the core saw it low
and then high and took the START, and the APB side, with no acknowledge yet,
ended the access with ``apb_pslverr`` while the report ran.

The mend is in ``cqi_apb``. The request rises only while the core-reset
synchronizer reads 0 and no reset has been noted, and a waiting access whose
request never rose fails as soon as the reset is seen. A request that rose
before the reset was seen reaches the core inside the reset: the core-reset
flag rises at the first ``clk`` edge of the reset, crosses in at most two
``pclk`` periods and a little more where the first stage resolves late, and
the request crosses back in two ``clk`` cycles, about 22 ns in all against a
reset of 30 ns. The core, which acts only on a request that it has seen low
after a reset, holds it off until the access has failed and the request has
fallen.

A scratch testbench of ``cqi_apb`` and ``cqi_ctrl`` alone (outside the
project, with a synchronizer model whose first stage can resolve a cycle
late) sweeps the reset over 60 ns in 20 ps steps around a START:

.. list-table:: Faulty phases of 3,000 (START ended with ``apb_pslverr`` and the core took it)
   :header-rows: 1

   * - Sweep
     - Release 2.1
     - Release 2.2
   * - 625 ps, 30 ns, no late resolution
     - 1
     - 0
   * - 625 ps, 30 ns, late core-reset synchronizer
     - 27
     - 0
   * - 625 ps, 30 ns, all late
     - 12
     - 0
   * - 678 ps, 30 ns, no late resolution
     - 11
     - 0
   * - 678 ps, 30 ns, all late
     - 20
     - 0
   * - 625 and 678 ps, 30, 30.5, 31, 34 and 45 ns, two ``clk`` phases, no or all late resolution (40 sweeps)
     - -
     - 0 in each

Table writes and reads in the same sweep ended either with ``apb_pslverr`` or
done, never without error and undone, before and after.

The testbench's ``reset_sweep`` gains a grid at 678 ps: 111 resets of
30.048 ns (30 ns and three ``pclk`` periods) in 20 ps steps from 2.0 ns
before to 0.2 ns after the ``pclk`` edge that drives the START's setup phase.
Every point must end with ``apb_pslverr`` and no beat taken. The 0.5 ns grid
at 625 ps had missed the race, and at 678 ps a reset rounded up to whole
``clk`` cycles (30.51 ns) hides it. With release 2.1's ``cqi_apb`` 19 of the 111 points break the rule,
and the first fails the run:

.. code-block:: text

   CHECK FAIL at 240802.7640 ns (clk cycle 381550): rst_n -0.600 ns from the pclk edge that drives
   the START setup phase: START ended with apb_pslverr, yet its report started (4 beats taken,
   the first 33.870 ns after rst_n fell; 3 words sent)

With the mend:

.. code-block:: text

   check reset_sweep: START at 678 ps: rst_n at 111 points 0.020 ns apart from -2.00 to 0.20 ns
   around the pclk edge that drives the setup phase, 111 ended with apb_pslverr (83 refused at once,
   28 after waiting for the core), 0 without error, 0 broke the rule

The window of the interface specification is unchanged. The bench reads it
as up to 3.81 ``pclk`` periods for START (3.86 in release 2.1), 3.61 for a
table write and 3.66 for a table read.

Coverage and the model's range
------------------------------

Release 2.1 left four branches uncovered. The QR unit's P and Q overflow
selects cannot be reached once the noise floor holds P and Q below 2^29, so
the coverage configuration leaves them out with that reason. The rounding's
negative saturation can be reached: g saturates where r11B is 1 and |r12A|
is 2, which takes a channel of a few LSB at a high N. The new case ``faint``
holds four such samples (g low, high and mixed, at N = 30000) and runs in
``modes``. Its report words do not depend on the saturation, since the MI is
0 there. Coverage on the mended RTL and bench: 99.94% of lines and 99.73% of
branches (99.20% in release 2.1).

The specification said the MI does not fall on columns at |cos| 0.95 from a
scratch run. ``mi_range`` now holds such channels at every modulation to no
fall and to 0.04 of exhaustive max-log; the largest difference is 0.034
(64QAM), against 0.02 for Rayleigh and full-scale channels. At |cos| 0.999
the same check fails (64QAM falls 0.378), and the fault ``sat16`` fails all
four new rows.

Review draws of mutants
-----------------------

``signoff run signoff/cqi_engine.toml --only mutants --seed N`` for N = 2 to 5
on the mended RTL and bench (runs mut22_s2 to mut22_s5) passes each draw.
Survivors:

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Verdict
   * - seed 2, 90 (control)
     - the Q divider's ``first_q`` stays set while it steps
     - equivalent since release 2.1: the mutant differs only where the
       quotient overflows, and the noise floor keeps Q below 2^29. Case
       ``overflow`` caught it while Q could saturate.
   * - seed 2, 93 (control)
     - a core reset or flush loads lane 0's issue wait counter with 31
     - equivalent (A of the run record Testbench of release 2.0.1)
   * - seed 3, 15 (design) and 97 (control)
     - the MI unit's clock gate held on
     - equivalent (B)
   * - seed 3, 95 (control)
     - the draw generator's entry flag inverted on every tick but a restart
     - equivalent (C)
   * - seed 4, 8 (design)
     - bit 15 of the r12 square's addend stuck at 0
     - equivalent since release 2.1: the addend is |r12| of the QR rounding,
       at most 26,547 under the noise floor, so bit 15 is always 0
   * - seed 4, 9 (design)
     - the g.I divider's overflow register read inverted
     - equivalent (D)
   * - seed 4, 19 (design)
     - the QR unit's clock gate test enable inverted
     - equivalent (E)
   * - seed 4, 30 (design)
     - bit 0 of ``slice_min`` stuck at 1 in lane 1's lower slice compare
     - equivalent (F)
   * - seed 4, 95 (control)
     - the Gram unit loads N from the beat at its head whenever no product
       of a sample has been issued, not only on the first issue
     - equivalent: the count of issued products is 0 only from a clear or a
       hand-over to stage 2 until the next sample's first issue, which loads
       the right N, and stage 2 takes N only at a hand-over, after all 16
       issues
   * - seed 5, 27 (design)
     - bit 3 of ``slice_high`` stuck at 1 in lane 1's saturated slice
     - equivalent (G)
   * - seed 5, 98 (control)
     - R buffer bank 0 drains as if full whenever it is the drain bank
     - equivalent (H)
   * - seed 5, 106 (control)
     - lane 0's active counter decrements at 0 as well
     - equivalent (I)

Seeds 3, 4 and 5 caught their mutants 27, 1 and 32 of release 2.0.1's
draws again. Every verdict is argued by hand from the mutated line and the
specification, and no tool proved it.

Layout
------

The RTL change is a few gates in ``cqi_apb``, but synthesis (area goal, as
in release 2.1) drew a different netlist of the whole block: 80,212 cells
against 82,490 for release 2.1's RTL. ``make final`` on it with release 2.1's
flow and floorplan (f3, 13 minutes with four threads) closed at once: +14.0
ps of setup and +8.7 ps of hold in the final stage report, and the notch's
136 router markers and no other (``make final-gate``: 136 at 68 of the 68
notch pins, 0 beyond them). No setting was changed.

Release run (rel22)
-------------------

``make signoff RECORD=1`` on a clean checkout of commit ``8cd4f97`` (build
rel22) synthesized the same netlist as f3 and laid out the same final DEF,
byte for byte. Sign-off, ``signoff run signoff/cqi_engine.toml`` inside the
driver:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     15 of 15 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS cqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.014267 ns (at least 0), u_draw.raw[7]$_DFF_P_/QN to u_draw.scale_high[17]$_DFF_P_/D
   slack hold/func/FF 0.008267 ns (at least 0), u_qr.g_square[2].u_square.low_q[8]$_DFFE_PP_/QN to u_qr.g_square[2].u_square.low_q[12]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk 0.016045 ns (at most 0.03125), 0 of 160 port registers over
   power total 70.95 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 1.6463 % (at most 3), 11.5 mV at u_mi.g_table[3].u_table.u_ram
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 90 % (at least 70), 18 of 20 caught
   coverage lines 99.942 % (at least 90), 1723 of 1724 covered
   coverage branches 99.732 % (at least 90), 745 of 747 covered

The two uncovered branches are the arms of ``rtl/cqi_mi.sv`` line 512, whose
condition the coverage configuration leaves out. The control survivors are
98 and 110, as in every release since 2.0.1.

Own checks of the driver on rel22:

.. code-block:: text

   clock_network              PASS  insertion 241.3 ps at SS, tree 3.754 mW at TT
   power_report               PASS  every part, class and the total within 0.5% of sign-off's figures
   scan_shift                 PASS  SCAN PASS: 25 chains, 15977 flops, 742 cycles at 200 MHz
   four_state                 PASS  6 of 6 runs pass (RTL, synthesized and final netlists)
   equiv                      PASS  1 of 1 proof equivalent
   equiv_selftest             PASS  proof on the faulty copy: exit 2 (Verdict: INCONCLUSIVE), points that differ: 1, with west_ret_idx[0][18]$_DFF_P_
   skew_SS                    PASS  largest spread 12.8 ps (limit 30.0)
   skew_FF                    PASS  largest spread 9.5 ps (limit 30.0)
   slvt_share                 PASS  SLVT share 3.31 % (limit 25 %)
   l_utilization              PASS  utilization over the L 67.3 %
   spares                     PASS  SPARE PASS: 1342 spare cells in 61 groups, 1.47 % of 91109 placed cells, worst reach 24.03 um (limit 25)
   leakage                    PASS  cells 125.66 uW, of which spares 1.50 uW
   views_liberty_SS           PASS  LIBERTY PASS: 939 arcs at SS within 1 ps or 1%, largest difference 0.64 ps
   views_liberty_FF           PASS  LIBERTY PASS: 939 arcs at FF within 1 ps or 1%, largest difference 0.47 ps
   lef_release13              PASS  LEF COMPARE PASS: outline and 242 pins identical to lef_release13.txt; obstructions identical on all 20 layers

The metal-only ECO rehearsal on a copy of rel22, inside the driver:

.. code-block:: text

   rehearsal_change           PASS  rehearsal change: 17 cells moved, buffer on _05960_
   rehearsal_eco              PASS  metal eco: 18 edits, 72 nets touched
   rehearsal_signoff          PASS  SIGNOFF PASS; PASS frozen 3 of 3 items passed
   rehearsal_spares           PASS  SPARE PASS: 1,342 spare cells in 61 groups, 1 used (buf_x2 1), 1,280 free, 61 group ties
   rehearsal_masks            PASS  masks: 12 layers differ: M2 to M7 and V1 to V6; none below M1
   signoff: 29 of 29 checks pass, 0 fail

Its sign-off reads setup +14.3 ps at SS and hold +8.3 ps at FF. The driver
took 167 minutes. Four mutant draws ran beside its first 40 minutes and
CI beside its second hour. The rehearsal's own sign-off took 104 minutes,
and its gate-level simulation ended 93 minutes into it.

``signoff run signoff/cqi_engine.toml --release -D build=build/rel22`` on
the same build, after the driver:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 33 minutes. CI, ``.ci/run`` with an empty HOME on a clean clone of
``8cd4f97`` beside the driver (ci22), passed 15 steps with none pending or
failed in 31.0 minutes.

Against release 2.1 (rel21): setup +14.3 ps against +14.2 ps, hold at FF
+8.3 against +8.8 ps, insertion 241.3 against 242.2 ps, clock network
3.754 against 3.839 mW (bar 3.92), workload 70.95 against 71.04 mW (bar
72.6), 91,100 against 92,705 cells. The Vt recovery left more SLVT cells in
this netlist, 3.31% against 1.67% (3,019 cells, most in the draw generator
and the lanes), so the cells leak 125.66 against 116.38 uW at TT. The worst
setup path is again the R' scaling's, now at the recovery's aim among many
others. The layout picture is ``runs/pictures/final_rel22.png``, the flow's
final picture of rel22 scaled to 800 pixels with ImageMagick (the README's
small picture is the same at 320 pixels).

.. image:: pictures/final_rel22.png
   :width: 400

Not run or not checked: a rebuild of an older release's commit, the
scratch sweep of the two units with metastability other than a late first
stage, and the table accesses of ``reset_sweep`` with the short resets of
the new grid (START only).
