Release 2.3
===========

Release 2.3 gives each column of the channel its own noise floor in the QR
unit, so that a strong layer no longer lowers the weaker layer's SNR, and
corrects four statements of the interface specification, the specification
and the integration notes. The block was synthesized and laid out anew at
625 ps with release 2.2's flow.

Noise floor per column
----------------------

Release 2.1 raised the one N of both columns to floor(max(A, D) / 2^17) + 1,
so that P and Q stay below 2^29. On layers of unequal strength that floor
also held the weaker layer at the stronger one's: orthogonal layers of 1500
and 150 LSB at N = 4 got N = 35, the weaker layer's summed SNR fell from
28.5 to 19.1 dB, and the 256QAM MI read 0.86 to 0.92 where exhaustive
max-log on the channel as given gives 0.98 to 1.000. ``mi_range`` had not
seen it because all of its channels had columns of equal strength.

Each column now has its own floor, NA or ND, so the QR unit works on the
channel with only the strong column scaled. r12 of that channel needs the
divisors sqrt(ND A 2^12) and sqrt(NA D 2^12). The QR unit forms them as
ND sqrt_r(UA) 2^jA with UA = floor(A 2^12 / (ND 4^jA)) below 2^32, and
likewise for ordering B, from two more 38/16 dividers in stage 2 and two
more roots in stage 3. Stage lengths are unchanged. Where NA = ND the
divisors are N r11A and N r11B, so every result below the old floor is as
before, and the locked case ``narrow`` is byte for byte the same. Of the
other cases only ``highsnr`` changed.

``mi_range`` now adds orthogonal and Rayleigh layers 10, 20 and 30 dB apart
at every modulation, the weaker layer first in every other channel, drawn
from a generator of their own so that the other rows keep their channels.
The model fault ``onefloor`` puts release 2.2's floor back:

.. list-table:: Largest difference from exhaustive max-log, N 65535 to 1 (rows that fail with one floor)
   :header-rows: 1

   * - Modulation, layers
     - One floor (2.2)
     - A floor per column (2.3)
   * - 16QAM, orthogonal 30 dB
     - 0.114, MI 0.886 at N = 1
     - 0.0016
   * - 16QAM, Rayleigh 30 dB
     - 0.115
     - 0.0022
   * - 64QAM, orthogonal 20 and 30 dB
     - 0.036 and 0.242
     - 0.0009 and 0.0012
   * - 64QAM, Rayleigh 20 and 30 dB
     - 0.033 and 0.242
     - 0.0048 and 0.0085
   * - 256QAM, orthogonal 20 and 30 dB
     - 0.117 and 0.320, MI 0.670 at N = 1
     - 0.0011 and 0.0013
   * - 256QAM, Rayleigh 20 and 30 dB
     - 0.117 and 0.309
     - 0.0090 and 0.0178

No row falls as N falls, and the other 14 new rows pass either way. The
largest difference, 0.0178 at 256QAM on Rayleigh layers 30 dB apart, comes
from one channel at |cos| 0.75 and N = 256, where no floor binds (0.437
against 0.594): the lane's candidate search, not the floor. The whole model
check passes 58 of 58 lines, and the faults ``onefloor``, ``nofloor`` and
``sat16`` are caught.

The new case ``unequal`` (two hypotheses of 16 RBs at 256QAM) holds the
1500 and 150 LSB sample at N of 90, 4 and 1, then orthogonal and Rayleigh
layers 10 to 30 dB apart at N from 4096 to 0, with full-scale strong
columns in the last RBs, so that jA and jB take every value from 0 to 3.
``divisor`` gains two samples whose radicand UA or UB is 3. The testbench's
new unequal-layer sweep sends orthogonal layers, the weak one at 150 or 50
LSB and the strong one at (600, 600) or (2047, 2047), and requires the same
report from both strong columns, which are above their floors (22 and 256)
while the weak one keeps N. On release 2.2's RTL with these cases the bench
fails first at ``highsnr``:

.. code-block:: text

   highsnr: report word 2 is 0x2100eeff (tlast 0), expected 0x2100ffff (tlast 0)

Run on past its first error, case ``unequal`` misses in 4 words and the
sweep in 70 reports:

.. code-block:: text

   unequal: report word 0 is 0x2000ddcc (tlast 0), expected 0x2000ffcd (tlast 0)
   unequal layers, QPSK, layer 1 at 50, layer 0 at 2047, N = 8: wideband MI 0xdc46, but 0xffff with layer 0 at 600

On the mended RTL it passes (bench 16 of 16), and the sweep reads, for
example, ``256QAM, layer 1 at 50 (floor 1), layer 0 at 600 or 2047 (floor
22 or 256), wideband MI by N: 8:e0f9 4:f0d0 2:fbd8 1:ffe3 0:ffe3``, where
release 2.2 read 0xc994 at every N.

Review
------

The change was reviewed against the specification, the old and new model
and the RTL (design review, section Release 2.3). The algebra, the bounds
over 320,000 adversarial samples and the RTL's widths hold, and ``cqi_qr``
alone matched the model on 16,000 samples in a scratch simulation. Two
limits on correlated layers of unequal strength were found and are stated
in the specification's section Range of the estimate: the lane misses pairs
from about |cos| 0.9 with layers 20 dB or more apart, as in release 2.2
(row 40), and where the strong column's floor binds at |cos| 0.97 to 0.99,
the scaling brings the layers closer, so the MI can fall 0.013 to 0.06 as N
falls (row 41, 0.017 on the worst channel probed, where release 2.2's floor
read a flat 0.656 against 0.93 to 1.000).

Review draws of mutants
-----------------------

``signoff run signoff/cqi_engine.toml --only mutants --seed N`` for N = 2 to 5
on the mended RTL and bench (mut23_s2 to mut23_s5) passes each draw. Every
survivor but one is the same change as a survivor of release 2.2's draws,
with its verdict in run record Release 2.2: seed 2's 90 and 93, seed 3's 15,
95 and 97, seed 4's 8, 9, 19 and 95, and seed 5's 27, 99 and 107 (98 and
106 in release 2.2's numbering). The new one:

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Verdict
   * - seed 2, 5 (design)
     - bit 1 of the register that holds UB inverted at its input, so it is
       loaded inverted and then toggles on every ``gclk`` edge
     - equivalent: only the root reads it, and it reads bits [1:0] once, at
       the 16th step, 16 edges after the load. The clock runs on every one
       of them because the stage is full, so bit 1 has been inverted an even
       number of times when it is read.

The two ``divisor`` samples were added for this mutant before it was found
equivalent (mut23_s2b on them still shows it); they stay, since they are
the only samples whose UA and UB are small enough for their low bits to
move r12. Every verdict is argued by hand, and no tool proved it.

Document corrections
--------------------

- A STATUS read after ``presetn`` returns 0x2 up to five ``pclk`` periods
  after the rise (six where a synchronizer resolves late): two edges of the
  reset synchronizer, two of the status synchronizers and the registered
  read data. This was read in the RTL and not simulated here.
- The QR unit takes a sample every 20 cycles, not 24, so ``s_chan_tready``
  is high one cycle in five over a report. The review's scratch simulation
  of ``cqi_qr`` alone gives a steady interval of 20 cycles on release 2.2's
  RTL and on 2.3's.
- Only ``m_rpt_tready`` lacks a pin register, and the interface and the
  integration notes now say so alike.
- A START or TBL_CMD that a core reset meets ends without error only once
  the core has acknowledged it, which for TBL_CMD is three ``clk`` cycles
  after the core takes it (design review row 37).

Layout
------

The RTL change adds two dividers and two roots to the QR unit. Synthesis
(area goal, as before) gives 80,217 cells against 80,212 for release 2.2's
RTL, with 276 more registers. ``make final`` on it with release 2.2's flow
and floorplan (f4, 14 minutes with four threads) closed at once: +14.0 ps of
setup and +8.3 ps of hold in the final stage report, and only the notch's
136 router markers (``make final-gate``: 136 at 68 of the 68 notch pins, 0
beyond them). No setting was changed.

Release run (rel23)
-------------------

``make signoff RECORD=1`` on a clean checkout of commit ``6987e00`` (build
rel23) synthesized the same netlist as f4 and laid out the same final DEF,
byte for byte. Sign-off, ``signoff run signoff/cqi_engine.toml`` inside the
driver:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  coverage     15 of 15 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.017408 ns (at least 0), u_draw.cross_q_a[3]$_DFF_P_/QN to u_draw.product_a[2][17]$_DFF_P_/D
   slack hold/func/FF 0.007453 ns (at least 0), u_mi.pending_idx[2][12]$_DFFE_PP_/QN to mi_llr_idx[85]$_DFF_P_/SI
   clocks port_skew/func/SS/clk 0.015194 ns (at most 0.03125), 0 of 159 port registers over
   power total 71.34 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 1.6586 % (at most 3), 11.6 mV at u_mi.g_table[3].u_table.u_ram
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 90 % (at least 70), 18 of 20 caught
   coverage lines 99.943 % (at least 90), 1740 of 1741 covered
   coverage branches 99.737 % (at least 90), 759 of 761 covered

The uncovered line and branches are those of ``rtl/cqi_mi.sv`` line 512, as
in release 2.2, and the control survivors are 98 and 110.

Own checks of the driver on rel23, of which one fails:

.. code-block:: text

   clock_network              FAIL  exit 2: insertion 261.3 ps at SS, tree 4.035 mW at TT
   power_report               PASS  every part, class and the total within 0.5% of sign-off's figures
   scan_shift                 PASS  SCAN PASS: 25 chains, 16253 flops, 754 cycles at 200 MHz
   four_state                 PASS  6 of 6 runs pass (RTL, synthesized and final netlists)
   equiv                      PASS  1 of 1 proof equivalent
   skew_SS                    PASS  largest spread 13.8 ps (limit 30.0)
   skew_FF                    PASS  largest spread 10.4 ps (limit 30.0)
   slvt_share                 PASS  SLVT share 4.60 % (limit 25 %)
   l_utilization              PASS  utilization over the L 67.5 %
   spares                     PASS  SPARE PASS: 1342 spare cells in 61 groups, 1.48 % of 90494 placed cells, worst reach 24.00 um (limit 25)
   leakage                    PASS  cells 133.63 uW, of which spares 1.50 uW
   views_liberty_SS           PASS  LIBERTY PASS: 939 arcs at SS within 1 ps or 1%, largest difference 0.79 ps
   views_liberty_FF           PASS  LIBERTY PASS: 939 arcs at FF within 1 ps or 1%, largest difference 0.45 ps
   lef_release13              PASS  LEF COMPARE PASS: outline and 242 pins identical to lef_release13.txt; obstructions identical on all 20 layers
   rehearsal_change           PASS  rehearsal change: 17 cells moved, buffer on g_lane\[0\].u_lane._03551_
   rehearsal_eco              PASS  metal eco: 18 edits, 70 nets touched
   rehearsal_signoff          PASS  SIGNOFF PASS; PASS frozen 3 of 3 items passed
   rehearsal_masks            PASS  masks: 12 layers differ: M2 to M7 and V1 to V6
   signoff: 28 of 29 checks pass, 1 fail

The rehearsal's sign-off reads setup +16.2 ps at SS and hold +7.5 ps at FF.
The driver took 163 minutes. CI, ``.ci/run`` with an empty HOME on a clean
clone of ``6987e00`` beside the driver's first half hour (ci23), passed 15
steps with none pending or failed in 34.0 minutes.

``signoff run signoff/cqi_engine.toml --release -D build=build/rel23`` on
the same build, after the driver:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 37 minutes.

Against release 2.2 (rel22): setup +17.4 against +14.3 ps, hold at FF +7.5
against +8.3 ps, workload 71.34 against 70.95 mW (bar 72.6), 90,485 against
91,100 cells, cell area 13,696 against 13,641 um2. SLVT cells are 4.60%
against 3.31%, so the cells leak 133.63 against 125.66 uW at TT. The layout
picture is ``runs/pictures/final_rel23.png``, the flow's final picture of
rel23 scaled to 800 pixels with ImageMagick (the README's small picture is
the same at 320 pixels).

.. image:: pictures/final_rel23.png
   :width: 400

Clock network
-------------

The own clock network check fails on rel23: the mean insertion of ``clk``
at its registers is 261.3 ps at SS against at most 250 ps (241.3 in rel22),
and the clock network takes 4.035 mW at TT against at most 3.92 mW (3.754 in
rel22). The QR unit's 276 new registers all sit below its clock gate, whose
two halves now hold 1,430 and 1,429 registers against 1,292 and 1,291. The
tree builder put both halves a level deeper, with the clock at the gates
170 to 179 ps after the port against 135 to 142 ps, and the whole tree came
later with them: after the tree its latency read 220 to 280 ps against 206
to 245 ps, and the registers' mean level rose from 7.10 to 7.35.

We tried four changes on rel23's netlist and placement, each run from the
tree to the final layout and measured by the same check (the TT power with
rel23's sign-off activity, which the same netlist shares):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion at SS (ps)
     - Clock network at TT (mW)
     - Setup, hold (ps, flow)
   * - rel23
     - release 2.3
     - 261.3
     - 4.035
     - +14.0, +8.3
   * - f5a
     - every gate of more than 1,400 registers split (QR in four, each lane in two)
     - 236.2
     - 4.360
     - +14.0, +7.6
   * - f5b
     - only the QR gate split, in four (new option ``GATE_CLONE_GROUP`` = 1000)
     - 239.5
     - 4.118
     - +14.0, +7.1
   * - f5c
     - f5b and a leaf slew of 46 ps instead of 42
     - 252.7
     - 3.732
     - +13.0, +6.4
   * - f5d
     - f5c and a leaf recovery budget of 4 ps instead of 7
     - 249.8
     - 3.790
     - +13.0, +7.0

Splitting the QR gate in four takes the insertion back below its target,
and splitting the lanes' too costs 0.24 mW of wire and gate power. The
wider leaf slew gives smaller leaves (366 BUFx4 against 87) and 0.39 mW
less, at 13 ps of insertion, and a smaller leaf recovery budget hands 3 ps
of it back for 0.06 mW. f5d meets both targets, by 0.2 ps and 0.13 mW, with
136 router markers, all at the notch. Its port-register spread, however, is
26.0 ps at SS against 13.8 ps in rel23 (own limit 30 ps). Of sign-off only
the slack and clocks checks ran on it (``signoff run
signoff/cqi_engine.toml --only slack,clocks -D build=build/f5d``, 25
minutes), and both pass:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   slack setup/func/SS 0.013979 ns (at least 0), g_lane[0].u_lane.s5_t_i[9]$_DFF_P_/QN to g_lane[0].u_lane.s6_e1_i[0]$_DFF_P_/D
   slack hold/func/FF 0.005901 ns (at least 0), u_qr.g_square[0].u_square.operand_q[13]$_DFFE_PP_/QN to u_qr.g_square[0].u_square.high_q[12]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk 0.0222 ns (at most 0.03125), 0 of 159 port registers over

f5d is not taken into this release: a whole release run takes nearly three
hours, and the release had to land first. The miss
stands in ``signoff/pending`` under ``clock_network``; ``GATE_CLONE_GROUP``
is in ``flow/gate_clones.tcl`` but unset, so the flow builds rel23's tree.

Not run or not checked: a sign-off of any of the trials f5a to f5d beyond
what section Clock network names, a rebuild of an older release's commit,
the STATUS read after ``presetn`` in simulation, the MI on correlated layers
of unequal strength beyond the review's probes, and a proof of the mutant
verdicts.
