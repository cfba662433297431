Catamaran-CQI specification
===========================

Catamaran-CQI estimates, for each precoder hypothesis, the bit-level mutual
information (MI) that a rank-2 near-maximum-likelihood receiver would reach on
the measured channel, and maps it to a 4-bit channel quality indicator (CQI).
It is one flat ASAP7 hard macro, ``cqi_engine``, clocked at 1.6 GHz (625 ps)
at the slow corner (SS, 0.63 V, 100 C) from release 2.0 and at 1.475 GHz
(678 ps) before it (section Speed grade of release 2.0), with about 85,000
placed standard cells
and nine SRAM macros. The ports, registers and word formats are given in the
interface specification. This document gives the data flow, the number formats
that make the design bit-exact against the reference model (``model/``), the
internal interfaces between units, the memories, the clocking and the
floorplan.

Data flow
---------

Channel samples arrive one per resource block (RB) per hypothesis,
hypothesis-major and RB ascending. Each sample passes five units in order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Rate
     - Work
   * - QR unit
     - ``cqi_qr``
     - one sample per 20 cycles
     - Unpacks four 64-bit beats, forms the Gram matrix, and computes the
       noise-whitened R of both layer orderings with 1/r11, 1/r22 and the
       noise rotation terms g and c.
   * - R buffer
     - ``cqi_rbuf``
     - one 128-bit word per ordering per sample
     - Four 256x128 SRAMs in two banks. The QR unit fills one bank while the
       draw generator drains the other.
   * - Draw generator
     - ``cqi_draw``
     - one draw per 32/L cycles
     - Reads a sample once, scales R for the modulation, and forms eight draws
       z = Rx + n from LFSR symbols and the Gaussian deviates of the noise
       table.
   * - Candidate lane
     - ``cqi_lane`` (L copies)
     - one candidate per cycle
     - Per draw, 16 candidates of ordering A and then 16 of ordering B, folded
       into 32 running minima; gives 16 max-log LLRs.
   * - MI and CQI unit
     - ``cqi_mi``
     - four table lookups per cycle
     - Turns LLRs into MI through the LLR-to-MI table, averages per subband and
       per hypothesis, compares with 15 thresholds and sends the report.

``cqi_apb`` (pclk domain) holds the registers, and ``cqi_ctrl`` (clk domain)
sequences a report, captures its configuration and performs table accesses.
SRAMs, clock gates and synchronizers stand behind the wrappers
``cqi_sram_256x128``, ``cqi_sram_256x64``, ``cqi_sram_256x32``,
``cqi_clock_gate``, ``cqi_sync`` and ``cqi_reset_sync``.

The number of lanes L (parameter ``LANES``) is the sizing parameter, from 3 to
8. Lanes take draws in a fixed rotation (draw n goes to lane n mod L) and each
draw occupies its lane for exactly 32 cycles, so a lane can take a new draw
every 32 cycles and the block completes one draw every 32/L cycles.

Rates
~~~~~

A report of N_RB RBs and N_H hypotheses holds 8 N_RB N_H draws. At L = 8 it
takes 4 cycles a draw, so a 273-RB report over eight hypotheses (17,472 draws)
takes about 70,000 cycles (47 us); at L = 6 it takes 93,200 cycles (63 us). A
lane needs a new sample every 256/L cycles (32 at L = 8), and the QR unit gives
one every 20 cycles. The MI unit reads 2m LLRs per draw (m bits per symbol)
with four table copies, so 256QAM takes four cycles a draw, which matches
L = 8.

Number formats
--------------

Every value is an integer with an implied binary point. ``Qa.b`` is a signed
value with b fraction bits and a + b + 1 bits in all; ``UQa.b`` is unsigned
with a + b bits. Products and sums are exact. A rescale by 2^k rounds half up
(``rnd(x, k) = floor((x + 2^(k-1)) / 2^k)``, an arithmetic shift after adding
half an LSB) and then saturates to the target width (``sat``). Division rounds
half up:

``div_r(n, d) = floor((2n + d) / (2d))`` for d > 0, for either sign of n.

For a negative n this equals ``-floor((2|n| + d - 1) / (2d))``, which is how a
sign-magnitude divider produces it. Square roots round half up:
``sqrt_r(x) = s + (x - s^2 > s)`` with ``s = floor(sqrt(x))``.

Constellations
~~~~~~~~~~~~~~

A symbol of m bits (QPSK 2, 16QAM 4, 64QAM 6, 256QAM 8) has B = m/2 bits per
dimension and M = 2^B levels per dimension. Level index i (0 to M-1) has the
odd integer amplitude ``a = 2i - (M - 1)`` and the Gray label ``i xor (i >> 1)``.
The unit-energy constellation is a times k_mod, with the constants below.

.. list-table::
   :header-rows: 1

   * - MOD code
     - Modulation
     - B
     - E (mean a^2 per complex symbol)
     - k (UQ0.16), round(2^16 / sqrt(E))
     - 1/k (UQ4.12), round(2^12 sqrt(E))
   * - 0
     - QPSK
     - 1
     - 2
     - 46341
     - 5793
   * - 1
     - 16QAM
     - 2
     - 10
     - 20724
     - 12953
   * - 2
     - 64QAM
     - 3
     - 42
     - 10112
     - 26545
   * - 3
     - 256QAM
     - 4
     - 170
     - 5026
     - 53405

A symbol's 8-bit field carries its I label in bits [B-1:0] and its Q label in
bits [2B-1:B]; the other bits are ignored. Slicing a real value u (in
amplitude units) gives ``a = clamp(2 floor(u / 2) + 1, -(M-1), M-1)``.

Bit positions
~~~~~~~~~~~~~

The 16 LLRs of a draw are numbered by position ``p = 8 l + 4 d + k``: layer l
(0 for the first column of H, 1 for the second), dimension d (0 for I, 1 for
Q) and label bit k. Only positions with k < B carry an LLR (2m of them).

QR unit
~~~~~~~

Inputs: ``h[r][l]`` for antenna r = 0..3 and layer l = 0, 1, each with 12-bit
signed I and Q, and the noise variance N (16-bit unsigned; the noise power per
complex resource element is 16 N in units of LSB^2). Each column has its own
noise floor, and N below it is raised to it for that column alone, which also
takes N = 0 as at least 1:

.. code-block:: text

   A   = sum_r |h[r][0]|^2                 D = sum_r |h[r][1]|^2
   Br  = sum_r (h0.I h1.I + h0.Q h1.Q)     Bi = sum_r (h0.I h1.Q - h0.Q h1.I)
   NA  = max(N, floor(A / 2^17) + 1)       ND = max(N, floor(D / 2^17) + 1)
   P   = min(floor(A * 2^12 / NA), 2^32 - 1)
   Q   = min(floor(D * 2^12 / ND), 2^32 - 1)
   r11A = min(sqrt_r(P), 65535)            r11B = min(sqrt_r(Q), 65535)
   UA  = floor(A * 2^12 / (ND * 4^jA))     UB = floor(D * 2^12 / (NA * 4^jB))
   dA  = ND * min(sqrt_r(UA), 65535) * 2^jA
   dB  = NA * min(sqrt_r(UB), 65535) * 2^jB
   r12A = sat16(div_r(Br * 2^12, dA)),  sat16(div_r(Bi * 2^12, dA))
   r12B = sat16(div_r(Br * 2^12, dB)),  sat16(div_r(-Bi * 2^12, dB))
   r22A = min(sqrt_r(max(0, Q - r12A.I^2 - r12A.Q^2)), 65535)
   r22B = min(sqrt_r(max(0, P - r12B.I^2 - r12B.Q^2)), 65535)
   inv(x) = min(div_r(2^20, x), 65535)     for x in r11A, r22A, r11B, r22B
   g    = sat16(div_r(r12A.I * 2^14, r11B)), sat16(div_r(r12A.Q * 2^14, r11B))
   c    = sat16(div_r(r22A * 2^14, r11B))

jA is the smallest j >= 0 that gives UA below 2^32, and jB likewise for UB
(both at most 3). sat16 saturates to a signed 16-bit value. A quotient whose divisor is zero is
defined as 0, except inv(0) = 65535. r11 and r22 are UQ8.8, r12 is Q7.8, the
inverses are UQ4.12, and g and c are Q1.14. Ordering A takes the layers in
their order (r11A is the first column's norm), ordering B swaps them, and
g = r12A / r11B and c = r22A / r11B form the unitary
G = [[conj(g), c], [c, -g]] that takes ordering A's noise into ordering B's
basis.

The floors lower only a column whose SNR, summed over the four antennas
(P / 2^16 or Q / 2^16), would reach 8192 (39.1 dB). The block then works on
that column scaled by sqrt(N / NA) or sqrt(N / ND). Scaling a column leaves
the other layer's r12 and r22 in the ordering that takes the scaled column
first as they are, so the weaker layer keeps its own SNR. dA and dB are
sqrt(ND A 2^12) and sqrt(NA D 2^12), the divisors that give r12 of the scaled
channel. Where NA = ND, UA = P, UB = Q, jA = jB = 0, and dA and dB are N r11A
and N r11B.

Range. The floors keep P and Q below 2^29. So r11 and r22 are at most 23170
(90.5), and the min() of P, Q, r11 and r22 never binds. |r12A| is at most
about sqrt(Q) and |r12B| about sqrt(P), since |Br + j Bi| <= sqrt(A D). With
the rounding of the roots (at most a factor 1.146 once A or D is an integer
of at least 1), |r12| is at most 26,547 (103.7), so the sat16 of r12 never
binds. The min() in dA and dB binds only where UA or UB is within 2^16 of
2^32, and then changes r12 by less than 2^-15 of its value. c is at most 1.0.
|g| is below 1.81 unless P or Q is 2 or less, a layer 45 dB below the noise,
where g may saturate at 2.0; there the MI is 0 to the table's rounding. inv()
saturates only for r <= 16 (a layer's summed SNR below -24 dB).

The R word of each ordering (128 bits, in the R buffer):

.. list-table::
   :header-rows: 1

   * - Bits
     - Word A
     - Word B
   * - [15:0]
     - r11A
     - r11B
   * - [31:16], [47:32]
     - r12A I, Q
     - r12B I, Q
   * - [63:48]
     - r22A
     - r22B
   * - [79:64]
     - inv(r11A)
     - inv(r11B)
   * - [95:80]
     - inv(r22A)
     - inv(r22B)
   * - [111:96]
     - g I
     - c
   * - [127:112]
     - g Q
     - 0

Draw generator
~~~~~~~~~~~~~~

Per sample and ordering o, with the report's k and 1/k:

.. code-block:: text

   r11'o = sat16(rnd(r11o * k, 16))      r12'o = sat16(rnd(r12o * k, 16)) (I and Q)
   r22'o = sat16(rnd(r22o * k, 16))
   i11'o = min(rnd(inv(r11o) * kinv, 16), 65535)     (UQ8.8)
   i22'o = min(rnd(inv(r22o) * kinv, 16), 65535)

r11', r12' and r22' are Q7.8 and i11', i22' UQ8.8. With the range of the QR
unit none of these saturates: k (M - 1) / 2^16 is at most 1.150 (256QAM), so
r11' (M - 1) and r22' (M - 1) are at most 26,655, and the cross term
r12' a2 at most 43,210 in each part. Per draw n (counted from 0 at the start
of the report, over all samples and hypotheses):

- Symbols. The 32-bit Galois LFSR (mask 0x80200003, loaded with SEED at
  report start, a zero seed loaded as 1) makes 16 steps per draw. Step j takes
  ``bit_j = s[0]`` and then ``s = (s >> 1) xor (bit_j ? 0x80200003 : 0)``. The
  16 bits ``T = sum bit_j 2^j`` give layer 0's symbol in T[7:0] and layer 1's
  in T[15:8]; a1 and a2 are their complex amplitudes (integers).
- Deviates. Word ``n mod 256`` of the noise table holds n1.I, n1.Q, n2.I, n2.Q
  in bits [15:0], [31:16], [47:32], [63:48], each Q3.12 with variance 1/2.
- Ordering A, in Q9.8, with complex products written out in full:

  .. code-block:: text

     zA1 = r11'A a1 + r12'A a2 + rnd(n1, 4)
     zA2 = r22'A a2 + rnd(n2, 4)

- Ordering B sees x' = (a2, a1) and the rotated noise w = G n, computed from
  the Q3.12 deviates and the Q1.14 terms and rounded once:

  .. code-block:: text

     w1.I = rnd(g.I n1.I + g.Q n1.Q + c n2.I, 18)
     w1.Q = rnd(g.I n1.Q - g.Q n1.I + c n2.Q, 18)
     w2.I = rnd(c n1.I - g.I n2.I + g.Q n2.Q, 18)
     w2.Q = rnd(c n1.Q - g.I n2.Q - g.Q n2.I, 18)
     zB1 = r11'B a2 + r12'B a1 + w1
     zB2 = r22'B a1 + w2

- z is exact in 18 bits (Q9.8): |rnd(n, 4)| is at most 2048 and each part
  of w at most 7,840 (|g.I| + |g.Q| + c is below 3.83 in units of 2^14), so
  |z| is at most 77,705, below 2^17. Where P or Q is 2 or less, both parts
  of g can saturate with c = 0, and a part of w can reach 8,192, but the R
  values there are at most 2.

- Centres. For each ordering, the layer-2 slice is taken per dimension from
  ``u = zo2 * i22'o`` (Q.16, amplitude units): ``centre = slice(u / 2^16)``,
  sent as a level index.

Candidate lane
~~~~~~~~~~~~~~

For each ordering, the lane forms 16 layer-2 candidates around the centre
(cI, cQ), level indices:

- QPSK: index j gives (j mod 2, (j div 2) mod 2), so the four points are
  taken four times.
- 16QAM: all 16 points, index ``j`` giving (j mod 4, j div 4).
- 64QAM and 256QAM: j = 0 is (cI, cQ). For k = 0..B-1, j = 1 + k is
  (nb_k(cI), cQ) and j = 1 + B + k is (cI, nb_k(cQ)), where nb_k(i) is the
  level nearest to i whose label differs in bit k (the lower one on a tie).
  The remaining 15 - 2B slots take, in order, the offsets (+1,+1), (-1,-1),
  (+1,-1), (-1,+1), (+2,0), (-2,0), (0,+2), (0,-2), (+2,+2) from (cI, cQ),
  each index clamped to 0..M-1.

Every layer-2 bit thus sees both of its values in every draw, so no minimum of
an enumerated layer is left at its start value. For each candidate a2 (complex
amplitude):

.. code-block:: text

   t   = z1 - r12' a2                       exact, at most 120,915 per part
   u   = sat18(t) * i11'                     per part, Q.16
   a1  = slice(u / 2^16)                     per part
   e1  = t - r11' a1        e2 = z2 - r22' a2    exact per part
   metric = min(16383, rnd(sum of sat12(e)^2 over the four parts, 8))

sat18 saturates to 18 bits signed and sat12 to [-2047, 2047]. The metric is
UQ6.8. With the bounds above sat18 never binds (|t| < 2^17), and neither do
the min() of i11' and i22' (at most 53,404). sat12 and the metric's cap are
meant to bind, for candidates far from z; the right candidate's error is the
draw's noise, which meets sat12 only where a part of the noise exceeds 8.0
(2047/256), more than 11 standard deviations of a Gaussian table. In ordering A, a1 is layer 0's symbol and a2 layer 1's; in ordering B,
a2 is layer 0's and a1 layer 1's. Each candidate folds its metric into the
running minimum ``min[p][v]`` for every valid position p, where v is the
candidate's label bit at p. Every minimum starts a draw at 16383. After the
32nd candidate, each position gives

.. code-block:: text

   LLR  = min[p][1] - min[p][0]             Q.8, positive favours bit 0
   L'   = LLR if the transmitted bit at p is 0, else -LLR
   idx  = clamp(floor((L' + 8) / 16), -256, 255) + 256

so idx (9 bits) indexes the LLR in steps of 1/16 over [-16, 16). Invalid
positions give idx 256.

MI and CQI unit
~~~~~~~~~~~~~~~

The LLR-to-MI table holds 512 signed 16-bit entries, two per 32-bit word:
entry e is in word e >> 1, in bits [15:0] for even e and [31:16] for odd e, in
units of 2^-10. The table is programmed over APB (it is not fixed in the
design); the model's table holds ``round(1024 (1 - log2(1 + exp(-L))))`` for
L = (e - 256) / 16.

For each valid position of each draw, the entry at idx is added to the
subband sum and the hypothesis sum. A subband is SB consecutive RBs (SB = 4,
8, 16 or 32); the last subband of a hypothesis may be shorter. For a sum S over
C = 8 n_RB 2m entries (n_RB the RBs in the subband or the hypothesis):

.. code-block:: text

   avg = 0                                       if S < 0
   avg = min(65535, floor((S * 2^7 + C) / (2 C)))  otherwise   (UQ0.16)
   cqi = number of k in 0..14 with avg >= THR[k]
   cqi = min(cqi, cap)                           if cap != 0 (from release 1.3)

cap is CQI_CAP, taken at START. It caps each subband CQI and the wideband CQI
at one point, the count of thresholds passed, ahead of the subband packing and
the wideband CQI register. Report order and word formats are given in the
interface specification.

Range of the estimate
~~~~~~~~~~~~~~~~~~~~~

The formats above hold every legal input without saturation, so the MI is
right over the whole input range, up to N = 1 with every channel part at full
scale (57 dB per antenna and layer). Where a column's floor binds, the block
reports the MI with that layer at the floor's SNR, where its MI is 1.000 to
the table's rounding on any well-conditioned channel, and the other layer at
its own SNR. The model's check ``mi_range`` compares it with exhaustive
max-log on the channel as given (floating point, no floor) from N = 65535 to
N = 1 at every modulation, on Rayleigh and full-scale channels and on
orthogonal and Rayleigh layers 10, 20 and 30 dB apart: within 0.02, and the
MI never falls as N falls. For layers of unequal strength the 0.02 holds on
orthogonal layers and on Rayleigh layers whose columns lie inside the bound
on correlated layers given below; a report whose RBs lie beyond that bound
can lie further below exhaustive max-log, and so can a single RB or a
report of few RBs well inside it. On columns of equal strength at |cos|
0.95 it allows 0.04 (0.034 at 64QAM is the largest difference) and no fall.
The cases ``highsnr`` and ``unequal`` hold such channels for the
testbench.

One kind of channel is outside this: on strongly correlated columns (|cos|
between the columns above about 0.99, exactly parallel ones included) with
64QAM or 256QAM the lane's 16 candidates miss the best symbol pairs, so
confident wrong LLRs give an MI below exhaustive max-log, and it can fall as
the SNR rises. On exactly parallel columns at 256QAM it is -0.09 at 0 dB and
-1.2 to -1.4 from 18 dB, where exhaustive max-log gives 0.02 to 0.12; at
|cos| 0.999 the MI falls by up to 0.37 (256QAM) and 0.26 (64QAM) over the
range of N, and at 0.99 by up to 0.05 (design review, row 35). No format binds on these channels; this follows from the
candidate search, which the locked case ``narrow`` fixes.

Correlated layers of unequal strength are outside the range too, for two
reasons. The lane takes the second layer's 16 candidates around a centre
sliced from z2, which carries little of that layer when r22 is small, so it
misses pairs and the MI lies below exhaustive max-log. Over 64 channels at
each point (32 draws each, at the worst N from 4096 to 1), the mean lies
more than 0.02 below from about |cos| 0.8 with layers 25 or 30 dB apart and
0.85 at 20 dB at 256QAM (0.021 to 0.029 at those points, 0.21 at |cos| 0.95
and 30 dB apart), and from about 0.85 at 30 dB
and 0.9 at 20 or 25 dB at 64QAM; with layers 15 dB apart it stays within
0.018 up to |cos| 0.95. Single channels lie more than 0.02 below from about
|cos| 0.5 with layers 20 or 25 dB apart and 0.6 to 0.7 with layers 15 or
30 dB apart, and up to 0.13 at |cos| 0.8 and 30 dB apart (256QAM). At
|cos| 0.971 and 30 dB apart (N = 300, 256QAM) the weaker layer's MI is
-0.78 against 0.20 (design review, row 40). The figures come from the
model's probe of correlated layers (run record Release 2.4, section
Correlated layers of unequal strength). And where the stronger
column's floor binds, scaling that column alone brings the layers closer
than they are, so at |cos| 0.97 to 0.99 with layers 15 to 20 dB apart the
MI can fall by 0.013 to 0.06 as N falls. On one channel at |cos| 0.98 and
20 dB apart (256QAM) it falls 0.017 from N = 10 to N = 7 and is 0.07 below
exhaustive max-log on the channel as given at N = 7, where one floor for
both columns gave 0.34 below (design review, row 39).

Internal interfaces
-------------------

Every unit runs on ``clk`` (or a gated copy of it) and resets synchronously
from ``rst_n_sync`` (active low, from ``cqi_reset_sync``). Configuration
(``cfg_*``) is captured by ``cqi_ctrl`` at report start and holds until the
next start.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``cfg_nrb``
     - 9
     - ctrl, all
     - RBs per hypothesis (1 to 273)
   * - ``cfg_nhyp``
     - 4
     - ctrl, all
     - hypotheses (1 to 8)
   * - ``cfg_sb``
     - 2
     - ctrl, mi
     - subband size code (4 << code RBs)
   * - ``cfg_mod``
     - 2
     - ctrl, draw, lanes, mi
     - MOD code
   * - ``cfg_seed``
     - 32
     - ctrl, draw
     - LFSR seed
   * - ``cfg_thr``
     - 15 x 16
     - ctrl, mi
     - CQI thresholds
   * - ``cfg_cap``
     - 4
     - ctrl, mi
     - CQI cap, 0 for none (from release 1.3)
   * - ``rpt_start``
     - 1
     - ctrl, all
     - one-cycle pulse, a report begins (configuration is valid)
   * - ``rpt_flush``
     - 1
     - ctrl, all
     - held for 64 cycles after a framing error; clears every pipeline's
       valid bits and counters as a reset would, except the report output
       register and the post-reset status logic
   * - ``qr_valid``, ``qr_ready``, ``qr_word_a``, ``qr_word_b``, ``qr_last``
     - 1, 1, 128, 128, 1
     - qr, rbuf
     - one R sample per cycle with valid and ready; last marks the report's
       last sample
   * - ``frame_err``
     - 1
     - qr, ctrl
     - one-cycle pulse on a framing error
   * - ``rb_avail``, ``rb_read``, ``rb_valid``, ``rb_word_a``, ``rb_word_b``
     - 1, 1, 1, 128, 128
     - rbuf, draw
     - a sample is waiting; read it; the words follow one cycle after the read
   * - ``draw_valid``, ``draw_lane``, ``draw_data``
     - 1, 3, DRAW_W
     - draw, lanes
     - one draw for lane ``draw_lane``, fields as in the draw bus table
   * - ``llr_valid``, ``llr_idx``
     - 1, 144
     - lanes, mi
     - 16 9-bit LLR indices, position p in bits [9p+8:9p]
   * - ``rpt_room``
     - 1
     - mi, draw
     - the report FIFO has at least eight free words; draw issue stops at a
       draw boundary while it is low
   * - ``lane_retire``
     - L
     - lanes, ctrl
     - one cycle per candidate retired, for the performance counters
   * - ``draw_issue``
     - 1
     - draw, ctrl
     - one cycle per draw issued
   * - ``rpt_done``, ``rpt_hyps``
     - 1, 4
     - mi, ctrl
     - the status word has been queued; hypotheses completed
   * - ``abort_status``
     - 1
     - ctrl, mi
     - queue the status word of a report ended by a framing error
   * - ``ntab_*``, ``mtab_*``
     - 
     - ctrl, draw and mi
     - table port: ``we``, ``re``, ``addr`` (8), ``wdata`` (64 or 32),
       ``rdata`` valid in the second cycle after ``re`` (the SRAM inputs
       leave registers). mtab writes all four copies and reads copy 0. Used
       only while no report runs; accesses during a report are ignored.

Draw bus
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - per ordering (A then B): z1 I, z1 Q, z2 I, z2 Q (18 bits each),
       r11', r12' I, r12' Q, r22', i11' (16 bits each), centre I and Q
       (4 bits each)
     - 160 each
   * - transmitted bits T[15:0]
     - 16

Ordering A occupies ``draw_data[159:0]`` in the order listed (z1 I in bits
[17:0]), ordering B ``draw_data[319:160]``, and T ``draw_data[335:320]``, so
DRAW_W = 336.

Issue schedule and in-order results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Draw n is issued at the first cycle t_n at which its sample is read, the
report FIFO has room, t_n >= t_{n-1} + 4 and t_n >= t_{n-L} + 32. In steady
state this gives t_n = t_{n-L} + 32, one draw every 32/L cycles. Lanes lie at
different distances from the draw generator and the MI unit, so each lane
waits a fixed number of cycles (``SEND_DELAY``) between its snapshot and
putting its result on the return bus. ``SEND_DELAY`` makes the latency from
issue to arrival at the MI unit the same constant for every lane, so results
reach the MI unit in issue order, at least four cycles apart, and no two
results meet on a return bus. An assertion in the top checks in every
simulation that each draw reaches the MI unit from its own lane exactly that
constant time after issue.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_rbuf`` bank 0 and 1, ordering A and B (4)
     - fakeram_256x128
     - 16.72 x 84.0
     - R words
   * - ``u_draw`` noise table (1)
     - fakeram_256x64
     - 16.72 x 42.0
     - Gaussian deviates, loaded over APB
   * - ``u_mi`` table copies 0 to 3 (4)
     - fakeram7_256x32
     - 8.36 x 42.0
     - LLR-to-MI table, APB writes all four

The macros' only timing views are typical, so sign-off derates them by 10%
and any figure resting on them is an estimate. Their behavioural model (a write
replaces the word; read data is valid in the cycle after a read with chip
enable, and unknown otherwise) is the project's own and is used by every
simulation. Read data is used only in the cycle after a read.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Domain
   * - ``clk``
     - clk
     - 0.625 ns
     - 5.0 ns
     - everything but the APB registers
   * - ``pclk``
     - pclk
     - 10.0 ns
     - 5.0 ns
     - APB registers and the APB side of the crossings

The clocks are asynchronous. We do not declare clock groups, because an
asynchronous group removes every path between the clocks, including the
bounds that keep crossing data ahead of its qualifier. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` with a hold-only false
path instead, and the sign-off's crossing check holds its structure.
Uncertainty is 20 ps for setup and 8 ps for hold in both modes. OCV derates
are 5% early and late, and 10% on the SRAM macros, which have typical views
only.

Resets are ``rst_n`` (clk) and ``presetn`` (pclk), active low, asserted
asynchronously and released through ``cqi_reset_sync``. ASAP7 scan flops have
no asynchronous reset, so every other register resets synchronously from the
synchronized reset. Every clock gate is enabled while its domain is in reset,
so that gated registers see the reset. The handshake outputs
(``s_chan_tready``, ``m_rpt_tvalid``, ``apb_pready``) are ANDed with the
synchronized reset, so they fall as soon as the reset is asserted.

The minimum reset length follows from what each reset must clear. ``rst_n``
must be seen by the APB side, which samples the core-in-reset status through a
two-stage synchronizer on ``pclk``, so it lasts at least three ``pclk``
periods (30 ns). That is 48 ``clk`` cycles at 625 ps (45 at 678 ps), well above the two synchronizer
stages, the clock gate's one cycle of latency and the deepest pipeline that
a synchronous reset must reach (one cycle, since every register resets
directly). ``presetn`` clears the APB registers and request flags and lasts
at least three ``pclk`` periods (30 ns): two synchronizer stages and one
cycle of reset.

Modes are ``func`` and ``shift``. In shift, ``test_mode`` and ``scan_en`` are
1, both clocks run at 200 MHz, the reset synchronizers are bypassed, and every
clock gate is forced on through its test enable. Capture uses the functional
timing. There are 25 muxed-scan chains, 24 on ``clk`` and 1 on ``pclk``, each
of about 1,000 flops at most, stitched by location after global placement.
No chain mixes clocks or ends on a synchronizer's first stage.

Clock gating: one ``cqi_clock_gate`` (the kit's integrated clock gate with
test enable) per lane, for the QR unit, the draw generator, the MI unit and
each R-buffer bank's registers, enabled by activity. The 32 minima use a mux
enable, not a clock gate, because their enable is the loop's own compare.

Floorplan
---------

The bounding box is a square of side S with the north-east notch of side
0.548 S (30% of the box) cut away for the channel estimator. Rows exist only
in the L, and the notch carries a placement blockage and a routing
obstruction on every layer. S was computed at RTL freeze from the synthesized
netlist, with its flops at scan-flop size, for 63% utilization over the L
core (cells and macros over the L). The frozen netlist had 77,411 cells
(15,673 flops) and 12,133 um2 of cells at scan size, with 7,725 um2 of
macros, which gave S = 216.0 um, a notch of 118.26 um, the inner corner at
97.74 um, a bounding-box area of 46,656 um2, an L die of 32,671 um2 and an L
core of 31,742 um2. These figures are now fixed: the floorplan script takes
them as given, so an RTL change moves the utilization and never the outline,
and the floorplan check fails on any other outline.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
   * - corner square (x, y < 97.74 um)
     - the QR unit's lower half at its north-east, the draw generator with
       its noise table at its foot, the control unit, the APB block and the
       lower end of the R buffer
   * - west edge
     - the four 256x128 macros as two facing pairs (outer column MY, inner
       column R0) with a 14 um channel for their registers, from y = 45.4 um
       to the top
   * - west leg, east of the R buffer
     - the QR unit's upper half at the leg's root, beside the notch's west
       pins, and lane 0 beyond it
   * - south leg
     - the MI and CQI unit with its four 256x32 macros (hung from the notch's
       bottom edge), the draw generator's reach towards the south lanes, then
       lanes 1 and 2 outward

The QR unit has a region of its own: every QR cell is placed inside a box
east of the R buffer that it writes, beside the notch's west pins and across
the inner corner's row, sized for 60% of its free area. The floorplan script
reports each region's planned density from the synthesized area per unit,
with the QR unit counted by its box's share in each region, the draw
generator 60% in the corner square and 40% in the south leg, and the top's
distribution registers half at each leg's root. For the netlist of int13 the
corner square, west leg and south leg stand at 56.0, 54.3 and 60.1% against
an average of 57.2%, within the 5-point limit. The lanes are alike and share
their buses, so each lane's capture and minima registers are held in the
lane's planned box during global placement, on the part of it beside the
memories (lane 1's box reaches over the MI memories, and its anchors keep
below them). The draw generator's R' scaling (the word of ``raw`` that feeds
its multipliers, the factor and both products) is held the same way in a box
beneath the R buffer's near bank, west of the noise table, so that its
one-cycle multipliers do not stretch between the far bank's read data and
the bank registers; the other units are placed by connectivity. Memories stand in R0 or MY, on the
core edge or 14 um apart, with 2 um halos, half-density blockages in the
channels, and origins on a 2.16 um grid in y so that their M4 pins lie on
tracks. Pins lie on their layer's tracks: the channel samples on the notch's
two inner edges starting 2 um from the inner corner, reports and APB on the
south edge east of the corner, clocks and resets on the south edge 12 um west
of the corner, and the test ports on the west edge.

Power uses M1 and M2 follow-pin rails, M5 and M6 straps, narrow M7 straps
that join M6 to M8, and M8 and M9 straps over the whole L, with the supply
pins on M9. The memories get M5 straps of their own at half the core pitch
over their M4 supply bars, so that the narrow MI tables are fed by three
straps and not one. Signals route on M1 to M7.

The clock trees are rooted at the L's centroid (clk) and at the APB registers
(pclk). Their buffers and the clock gates are SLVT, and the QR unit's gate is
split in two, one for each half of its registers. The SRAM clock pins hang on
an earlier tap through a buffer each, below the root's own net, to lead
their launching registers at FF; hold cells cover the rest of their input
hold. At 625 ps the lead falls short of the 35 ps that the plan asks for:
t625a's final stage report gives 31.0 ps at the noise table, 15.7 to
19.3 ps at the MI tables, 12.1 and 5.3 ps at R-buffer bank 0, and -8.2 and
-1.2 ps at bank 1, whose 50 ps of input hold therefore rests on hold cells
(58 of them), with +8.1 ps of hold at sign-off. The tree's trunk has a double-width, double-spacing rule. The timing
ECO may delay the clock of a register that captures short of its setup aim
while its own outputs have room, with one buffer on its leaf net. After the
ECO, the leaf recovery stage turns SLVT leaf buffers of ``clk`` into their
LVT twins of the same footprint, leaves that no clock gate covers first,
where every pin of the leaf's registers keeps the ECO's setup guard (11 ps)
and 2 ps of hold; leaves of port registers stay SLVT, and the swaps stop when
the registers' mean insertion at SS has gained 3.5 ps.

Spare cells and metal-only ECO
------------------------------

From release 1.2 the base layers carry spare-cell groups, so that a late
change of function or a timing fix found after the base layers are frozen can
be made in metal only. A late change in this block would most likely touch a
comparator or a mux in a lane, an adder in the MI unit, control in the QR unit
or the APB block, or add a register or two, and the groups hold the cells for
that.

.. list-table:: One spare group
   :header-rows: 1

   * - Kind
     - Cell (LVT)
     - Count
     - Reason
   * - ``inv_x1``
     - INVx1
     - 2
     - polarity fixes, and the netlist's most common cell
   * - ``inv_x4``
     - INVx4
     - 1
     - a long or heavily loaded net, a slow edge
   * - ``buf_x2``
     - BUFx2
     - 2
     - hold fixes, isolating a load
   * - ``buf_x4``
     - BUFx4
     - 1
     - splitting a fanout, a far load
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - any gating term of the QR and APB control
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - enables and priority, the netlist's AO21 and OA21 family
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1 each
     - a 2:1 mux with an inverter, the lanes' selects and the report muxes
   * - ``xor2``, ``xnor2``
     - XOR2x2, XNOR2x2
     - 1 each
     - the lanes' comparators, a sign, a parity
   * - ``fa``, ``maj``
     - FAx1, MAJx2
     - 1 each
     - an adder bit or a carry in the MI unit
   * - ``flop``
     - SDFHx1
     - 1
     - a pipeline or state bit, of the design's own scan flop
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - 1 each
     - a constant changed
   * - group tie
     - TIELOx1
     - 1
     - holds every input of the group low

No clock gate is kept spare. A new gated branch could not be balanced with
the rest of the tree in metal only, so a new register's enable and reset are
built from spare gates ahead of the flop's D (a mux of its own output and the
new value, as an OAI22 or an AOI22 with inverters). The spare flop has no
reset and only QN, so the gates give exactly the next state of the register
in the RTL, and the flop holds the register's value, not its inverse.

Count and places:

- The 61 groups hold 1,342 cells, 1.5% of the placed cells (22 a group).
- The groups stand on a diagonal lattice of 21.2 um pitch over the rows, so
  that every standard cell of the function has a spare of each kind within
  25 um (Manhattan, centre to centre). That reach is binding and the spare
  check measures it on the final layout.
- The lattice offset is the one that needs the fewest groups. A group whose
  lattice point falls in a crowded channel of the routing usage map (south of
  the MI memories, and round the notch's inner corner) moves to the nearest
  place outside it within 4 um. Where the reach allows no such move, the
  group stays: one group south of the MI memories, one south of the notch
  and two west of it, where the channel pins' input registers lie within
  30 um of the corner.
- Every region of the L has groups, and each group serves the logic round it:
  the QR region at the inner corner, the R buffer's write path in the memory
  channel, the draw generator, each lane, the MI and report logic, and the
  APB block. The spare check lists the unit that each group serves.

Ties and scan:

- Every input of a group, a spare flop's D, SI, SE and clock included, goes
  to the group's one tie cell, and every output stays open. The tied clock
  draws no clock power and keeps the flops off the clock tree.
- Spare flops are on no scan chain. The floorplan and scan targets check
  leaves out exactly the ``spare_*`` flops and prints how many (61). The scan
  stitcher runs after global placement, before the spares exist, and leaves
  out any ``spare_*`` flop that it finds, with the count in its log.
- A change that uses a spare flop joins its clock pin to the leaf net of a
  register nearby, and its SI and SE to the chain at the place of a register
  that the change frees, or after a flop nearby. Until then the spare cells'
  own faults are untestable, which the fault count of a test program must
  leave out (1,342 cells with about 3,900 pins).

Protection and the point of entry:

- The spares are named ``spare_*``, fixed in place and marked dont_touch. The
  clock tree builder never sees the tied clocks. Repair, the timing ECO and
  leaf recovery change no dont_touch cell, and fill goes round fixed cells.
- They go in after detailed placement, each cell on the free sites nearest
  its planned place (within 8 rows and 4 um), or where the logic leaves no
  room there, on its planned sites, with the cells it covers legalized
  round it. The clock tree, every repair and routing then see them, and no
  other cell moves. Inserted after global placement, they made legalization
  move the logic round them, and inserted before it, they changed global
  placement itself: both cost setup slack (run record Spare cells of
  release 1.2).
- The structure check of the sign-off command judges the block's ports, not
  a cell's pins. The spares' tied inputs and open outputs give it no finding,
  and an ``[[allow]]`` entry that names them fails as a name that matches no
  finding, so the configuration has none.

Metal-only ECO:

- ``make metal-eco BASE=<base build> CHANGE=<file> BUILD=<new build>`` takes
  the base's final database and a change, maps each new gate onto the nearest
  free spare of its kind, rewires, routes the touched nets again with the
  fill in place, and writes the database, DEF, netlist, SPEF and GDS. Every
  cell keeps its master and place, so the layers below the first metal do not
  change.
- A change is a list of edits, one a line: ``gate NAME KIND PIN=NET ...`` (a
  new gate), ``cut NET CELL/PIN``, ``move CELL`` (the cell's function goes to
  a spare of its kind, and the cell is tied and becomes a spare) and
  ``buffer NET [CELL/PIN ...]``. A free spare is any cell of a spare kind
  whose inputs all hang on a group's tie net and whose outputs are open, so a
  freed cell serves the next change.
- A moved cell and its spare trade names: the function keeps its names, so a
  moved register stays paired in the equivalence checks and keeps its place
  in the scan chain, and the freed cell, tied to the spare's group, becomes
  the spare of that name.
- The stage writes a change record with the moves, the spares used by new
  gates and buffers, and the nets touched.
- An ECO build is judged by ``signoff/cqi_engine_rehearsal.toml``, which
  includes the base's configuration and limits and adds ``[frozen]`` with the
  base's final DEF as start, keeping the base layers, the pins and the
  outline.

CQI cap: the functional ECO of release 1.3
------------------------------------------

Release 1.3 adds CQI_CAP to CONFIG and the revision 2 to ID (interface
specification, section Changes from release 1.2), as a change of function
made in metal only on the base layers of release 1.2.

From release 2.0 the cap stands in the RTL, the model and the testbench, and
a new synthesis builds it with the rest. The patches, the change file, the
fingerprint of 1.2's base and the change's sign-off configuration described
below stay at release 1.3's commit (``0cfde67``), which still builds the
change.

How it is built:

- The RTL, the model and the testbench of release 1.2 stay as they are, so
  that ``make`` still builds the 1.2 database. The change stands in ``eco/``
  as patches to the RTL, the model and the testbench, which ``make cap-eco``
  applies to a copy in the build folder.
- The copy is synthesized with the project's synthesis script. Its netlist is
  the reference of the change, and its register names are the ones that the
  new registers take.
- Before the change is applied, the rebuilt base is compared with a
  committed fingerprint of the 1.2 base layers (every cell and fill cell of
  the final DEF with its master, place and orientation), and any difference
  stops the build.
- The change file (``eco/cap_change.txt``) is written by hand from the base
  netlist and the copy's netlist, in steps, and the metal-only ECO stage
  maps it onto free spares of the base. Every cell keeps its master, place
  and orientation, and so does the fill.

Logic:

- Four registers in the APB block, ``u_apb.reg_config[19:16]``, on ``pclk``,
  loaded and cleared as the other CONFIG bits, and read back at bits [19:16]
  of CONFIG.
- Four registers in the control unit, ``u_ctrl.cfg_cap_gap[3:0]``, on
  ``clk`` without a clock gate, taken at START with the other ``cfg_*``
  fields and cleared by the core reset. They hold the cap as its distance
  below 15 (``~CQI_CAP``, and 0 for a CQI_CAP of 0), so a cleared copy caps
  nothing and the MI unit's limit ``~cfg_cap_gap`` needs no test for 0.
  They cross from ``pclk`` as the other CONFIG bits do: held while the
  request is high and sampled after the synchronized request.
- In the MI unit the count of thresholds passed becomes
  ``(count > limit) ? limit : count`` ahead of both of its loads (the
  wideband CQI register and the subband packing).
- ID bit 0 falls and bit 1 rises in the read path of address 0x000.

Timing of the count:

- In the base the count reaches its 28 loads with 88 to 133 ps of slack at
  SS, less than a compare and select takes. The comparison is split on the
  count's last bit (bit 2 of the adders), so that bit passes two gates,
  the selects are driven once to the two spare groups beside the loads, and
  each mux drives its seven loads through an x4 cell.
- The 28 registers that take the capped count (``cqi`` and
  ``packed_cqi``) are clocked through two spare buffers off their leaf (a
  BUFx2 into a BUFx4, which keeps their clock slew within 60 ps at TT),
  63 ps later at SS. What they drive, the report FIFO, has over 300 ps of
  slack, and hold into them keeps 12 ps at FF of the 33 ps that the base
  had.
- Their stretch of scan chain 0 is reordered so that the 28 form one run
  (``packed_cqi[0]`` moves there from chain 2), and the one link into the run
  has two spare buffers for hold in shift. The link out of ``out_valid``,
  which drives ``m_rpt_tvalid``, keeps the base's hold buffer, so that the
  port register's own output net is not routed again.
- No spare tie cell is used: the base's netlist leaves out a tie cell whose
  output is open, so a used one would count as an added cell in the frozen
  check. A gate input that must be low takes its group's own tie.

Scan and clocks of the new registers:

- Each new register goes on a spare flop, which takes the register's name.
  Its clock pin joins a leaf net of the clock tree of its own clock within
  reach of it: a leaf of the ungated ``clk`` or ``pclk`` tree as the clock
  tree builder made it, behind no clock gate, never the leaf of a port
  register and never a net that the timing ECO split. Its SI and SE join a
  chain of its own
  clock between two neighbouring registers, so the chains grow by the new
  registers and the chain description is rewritten to match. Every stage is
  an SDFHx1, whose QN inverts, so a chain whose length changes from odd to
  even stops inverting: in release 1.3 chains 0, 2, 9 and 14 (636, 634, 636
  and 636 flops) no longer invert, chain 10 (637) still does, and chain 24
  (576) still does not. The test program takes the new description.

Spares after a change:

- The 25 um reach is the bar of the base as built. A change uses spares, and
  then some cells are farther than 25 um from a free spare of the used
  kinds. After a change the spare check keeps its bars on ties, scan, names
  and complete groups for the spares still free, checks that each used spare
  is wired as the change record says, and reports for each kind the worst
  reach left, with the cells beyond 25 um.

The testbench of the change:

- The patched testbench reuses the cases of release 1.2. For a cap k of 1 to
  15 it derives the expected words from a case's expected report: each 4-bit
  CQI field of a subband word, and bits [23:20] of a wideband word, become
  min(field, k), and every other word and bit is left as it is. For k = 0 the
  expected report is the case's own.
- After release 1.3 the cap run gained two checks, for survivors of the
  mutant check's review draws. The ``single`` case, whose hypotheses are one
  subband each, runs twice more with its 15 thresholds at the reported
  wideband MI of each hypothesis, from two below it to two above, the groups
  turned between the runs. Every CQI is then the count of thresholds at or
  below the MI, so the expected words come from the case's own MI fields.
  And where the first sample's four beats are offered back to back before
  START, they must be taken on four consecutive cycles, since the beat FIFO
  is empty at START; later in a report ``s_chan_tready`` may fall between
  any two beats (interface specification, section Channel samples).

Speed grade of release 2.0
--------------------------

From release 2.0, ``clk`` runs at 625 ps (1.6 GHz) at SS in func, and the
block is signed off there. The top may clock it at 678 ps or at 625 ps. The
port budgets are absolute figures, so the top sees the same port timing at
either clock. The function is release 1.3's, now in the RTL, the model and
the testbench, and the outline and pins are release 1.3's.

Stage budget
~~~~~~~~~~~~

A register-to-register stage at SS keeps the following share of the period.
The flop figures span a scan flop with a light load (SDFHx2 at 2 fF, 28 ps of
setup behind a sharp edge) and a weak one (SDFHx1 at 8 fF, 56 ps of setup
behind a 230 ps slew). The clock's OCV is the 5% late and early derates on
the leaf path below the common part of the tree, about 120 ps on each side,
less what the reconvergence credit gives back.

.. list-table::
   :header-rows: 1

   * - Item
     - 678 ps
     - 625 ps
   * - Period
     - 678
     - 625
   * - Setup uncertainty
     - -20
     - -20
   * - Clock OCV below the common tree
     - -12
     - -12
   * - Clock to output of the launching flop
     - -72 to -99
     - -72 to -99
   * - Setup of the capturing flop
     - -28 to -56
     - -28 to -56
   * - Logic, with the 5% late derate
     - 491 to 546
     - 438 to 493
   * - Logic at SS without the derate
     - 468 to 520
     - 417 to 470

The report handshake is a stage of its own. ``m_rpt_tready`` drives the
load enable of the report output register directly, and its budget counts
from the mean clock arrival at every ``clk`` register. Of its 265 ps inside
the block (625 - 340 - 20), the clock takes about 36 ps on t625a, since the
port register captures early while the budget counts from the late mean,
and setup 22 ps, which leaves 207 ps of path.

Every stage loses 53 ps of logic, about a tenth. The lane's minima loop (one
compare against the running minimum and one select, requirement 3 of the
requirements) must fit in a single stage at 625 ps, with no stall and no
multicycle path.

Paths near the edge at 678 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table counts the setup endpoints of ``clk`` that were within 60 ps of
the edge at 678 ps, by path class, with the worst slack of each class. The
1.2 figures are from its sign-off layout and parasitics (build rel12), the
1.3 figures from the CQI cap's final layout with the flow's extraction
(build rel13b), both timed at SS in func by ``scripts/endpoint_slack.tcl``
and grouped by ``scripts/path_groups.py --classes``. Each class gets the fix
that was planned for it and the place where that fix sits.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 endpoints, worst (ps)
     - 1.3 endpoints, worst (ps)
     - Planned fix
     - Where
   * - Lane metric pipeline (``s0`` to ``s8``)
     - 473, +27.7
     - 535, +23.1
     - Stronger and faster cells on the adders' carry outputs. Each stage
       is one add or compare level, and the lanes keep their placement
       guides.
     - Vt and size
   * - Lane minima loops (``minimum_q``)
     - 30, +36.5
     - 43, +29.1
     - The loop is already one compare and one select, so it stays as
       written. The metric's fanout to the 32 compares is buffered and the
       select is sized, and each loop stays inside its lane's guide.
     - Vt and size, placement
   * - Lane snapshot (``snapshot_q``)
     - 113, +33.4
     - 139, +28.3
     - The snapshot takes the difference of two registered minima, chosen
       by the transmitted bit, a cycle after a draw's last candidate: a
       15-bit subtract and select of 16 cells, sized like the other adders.
     - Vt and size
   * - QR square roots and squares
     - 19, +24.4
     - 29, +22.3
     - Sizing of the remainder and square adders. The QR unit keeps its
       region at the inner corner.
     - Vt and size
   * - QR Gram products, dividers and other stages
     - 179, +34.2
     - 220, +30.7
     - As above.
     - Vt and size
   * - Draw rotation, scaling, centres, received vector and control
     - 214, +31.9
     - 229, +26.3
     - Sizing of the rotation products and their sums.
     - Vt and size
   * - MI sums, division and compare
     - 20, +38.4
     - 52, +10.1
     - In 1.3 the cap's compare was added behind the count in spare gates
       and took the worst path (``u_mi.above`` to the packed CQI). From 2.0
       synthesis maps the count and the cap together from the RTL.
     - RTL (the cap in the source), Vt and size
   * - R buffer control
     - 10, +44.0
     - 12, +36.0
     - Sizing of the bank select and address logic.
     - Vt and size
   * - MI report FIFO and ``m_rpt_tready``
     - 2, +51.3
     - 3, +49.3
     - The report output registers stay at their south-edge pins, and the
       load enable from ``m_rpt_tready`` is buffered to them.
     - Placement, Vt and size
   * - Registers whose neighbours have room
     - \-
     - \-
     - Useful skew in the timing ECO, one buffer on a register's leaf net,
       as in release 1.1.
     - Clock

No RTL change is planned beyond the cap. A stage added anywhere would have to
keep the interface specification's timing and the draw rate of requirement 7,
and the locked testbench must pass unchanged. Repair takes SLVT cells
wherever a path falls short at the stage where it runs, and many of those
paths have slack again once the layout is routed. The threshold voltage
recovery stage therefore turns SLVT logic cells back into their LVT twins
wherever every path through the cell keeps the routed repair's setup aim
(14 ps at SS) and 2 ps of hold at FF. This keeps SLVT to the paths that need
it, since an SLVT cell leaks about ten times as much as its LVT twin.

Bounds that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bound
     - 678 ps
     - 625 ps
   * - Arrival of ``rst_n`` and ``presetn`` at their synchronizers
     - 678 ps
     - 625 ps
   * - ``rst_n`` to ``s_chan_tready``
     - 948 ps
     - 895 ps
   * - ``rst_n`` to ``m_rpt_tvalid``
     - 1,018 ps
     - 965 ps
   * - Each crossing between ``clk`` and ``pclk``, both ways
     - 678 ps
     - 625 ps
   * - Shortest ``rst_n`` pulse (three ``pclk`` periods)
     - 45 ``clk`` cycles
     - 48 ``clk`` cycles

The other figures do not move. ``presetn`` to ``apb_pready`` stays 14.5 ns.
The channel and report budgets stay 270 ps and 340 ps, and APB stays 4.5 ns.
The core scan ports keep 135.6 ps outside the block in func, a fifth of
678 ps, as an absolute figure. This keeps the top's scan budget as it was,
whereas a fifth of 625 ps would be 125 ps. Shift stays at 200 MHz.

Power and clock targets
~~~~~~~~~~~~~~~~~~~~~~~

- Workload power at most 72.6 mW. Release 1.2's 66.25 mW is 51.93 mW of
  internal power, 6.29 mW of switching, 1.33 mW of leakage and 6.70 mW of
  fixed SRAM figures. The first two scale with the clock, which gives
  58.22 x 678/625 + 1.33 + 6.70 = 71.19 mW, and the bar is 2% above that.
  Any leakage that SLVT adds counts against it.
- Clock network power at TT without the registers' pins at most 3.92 mW.
  This is release 1.1's 3.611 mW scaled by 678/625.
- Mean insertion of ``clk`` at its registers at SS at most 250 ps, and port
  register skew at most 30 ps, as before.
- SLVT at most 25% of the cells, the requirements' limit for standby
  leakage, reported by unit. Standby leakage at TT is reported by unit and
  by Vt.

RTL freeze
----------

The RTL is frozen at commit ``e36c97a``, with three lanes. Its synthesized
netlist has 77,411 cells (15,673 flops), and the routed layout 87,435 cells
without fill, decap and taps. The outline that 63% utilization over the L
gave is a bounding square of S = 216.0 um (46,656 um2) with a notch of
118.26 um, an L die of 32,671 um2 and an L core of 31,742 um2, and it is held
from here on. From here on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``570cb1a``
     - ``s_chan_tready`` and ``m_rpt_tvalid`` are gated by the core reset
       synchronizer's second stage through one gate; the draw generator
       registers its multiplier operands one cycle ahead, from the next phase
     - synthesis timing report: the core clock was out of reach by 105 ps on
       those paths, so every other path was built to a looser aim, and the
       routed layout int11 missed setup by 26.4 ps in the QR dividers

Release 1.0
-----------

Release 1.0 is the layout that ``make signoff`` builds from commit
``153c8cd``. Its synthesized netlist has 78,595 cells (15,816 flops), and the
routed layout 88,433 cells without fill, decap and taps, 5.9% of them SLVT,
at 66.3% utilization over the L. Setup at SS has +1.9 ps of slack, hold at FF
+8.0 ps, the port registers of ``clk`` spread 19.1 ps at SS, the static drop
is 1.54% on VDD and 1.50% on VSS, and the workload takes 67.2 mW, of which
43.6 mW are the SRAMs (an estimate, from typical-only views). The sign-off
command gives SIGNOFF PASS.

Release 1.1
-----------

Release 1.1 is the layout that ``make signoff`` builds from commit
``60b9434`` (build rel11b), the netlist and placement of release 1.0 with a
new clock network. The mean insertion of ``clk`` at its registers is 248.4 ps
at SS (343.3 ps in 1.0), setup at SS has +14.0 ps of slack and hold at FF
+6.3 ps, the clock network without the registers' pins takes 3.56 mW at TT
(4.51 mW, -21.1%), and the workload 66.3 mW. The routed layout has 87,599
cells, 7.8% of them SLVT. The sign-off command gives SIGNOFF PASS, and every
own check passes.

Release 1.2
-----------

Release 1.2 is the layout that ``make signoff`` builds from commit
``cded0ce`` (build rel12): the netlist of release 1.1 with 61 spare-cell
groups (1,342 cells, 1.5% of the placed cells) in its base layers, and the
lane anchors kept off the memories. Setup at SS has +24.4 ps of slack and hold
at FF +6.0 ps, the mean insertion of ``clk`` at its registers is 245.9 ps at
SS, the clock network without the registers' pins takes 3.60 mW at TT, and
the workload 66.25 mW. The routed layout has 89,666 cells, 4.4% of them SLVT.
The sign-off command gives SIGNOFF PASS, and every own check passes. The
metal-only ECO stage was rehearsed on a copy of it (run record Metal-only ECO
rehearsal).

Release 1.3
-----------

Release 1.3 is the layout that ``make signoff`` builds from commit
``0cfde67`` (build rel13b): release 1.2's base layers, built again and
matched to the committed fingerprint of 1.2's, with CQI_CAP and revision 2 of
ID made on 81 of its spares in metal only (section CQI cap: the functional ECO of release
release 1.3 above). Only M2 to M7 and V1 to V6 differ from 1.2's masks, and
the LEF view is 1.2's byte for byte. Setup at SS has +17.1 ps of slack and
hold at FF +6.1 ps, the mean insertion of ``clk`` at its registers is
246.2 ps at SS, the clock network without the registers' pins takes
3.606 mW at TT, and the workload 66.27 mW. The sign-off command gives
SIGNOFF PASS on the change's configuration with the frozen check judged, and
every own check passes.

Release 2.0
-----------

Release 2.0 is the layout that ``make signoff`` builds from commit
``60d6519`` (build rel20b, byte for byte rel20's of ``d4d7f22``): the RTL with the CQI cap, synthesized and laid out
anew at 625 ps in release 1.3's outline and pins (section Speed grade of
release 2.0). Setup at SS has +12.5 ps of slack and hold at FF +6.9 ps, the
mean insertion of ``clk`` at its registers is 238.1 ps at SS, the clock
network without the registers' pins takes 3.773 mW at TT, and the workload
70.52 mW. The routed layout has 90,701 cells, 1,342 of them spares and 3.1%
of them SLVT, and its cells leak 122.74 uW at TT. The sign-off command gives
SIGNOFF PASS, and the metal-only ECO rehearsal on a copy of it passes its own
sign-off with the frozen check judged.


Release 2.1
-----------

Release 2.1 is the layout that ``make signoff`` builds from a clean
checkout of its commit (build rel21): the RTL with three mends (section
Range of the estimate; interface specification, sections Ports, Registers
and Where requests meet), synthesized with the area goal and laid out anew
at 625 ps in release 1.3's outline and pins, with the draw generator's R'
scaling anchored beside the R buffer (run record Layout of release 2.1).
Setup at SS has +14.2 ps of slack and hold at FF +8.8 ps, the mean insertion
of ``clk`` at its registers is 242.2 ps at SS, the clock network without the
registers' pins takes 3.839 mW at TT, and the workload 71.04 mW. The routed
layout has 92,705 cells, 1,342 of them spares. The sign-off command gives
SIGNOFF PASS, and the metal-only ECO rehearsal on a copy of it passes its
own sign-off with the frozen check judged.


Release 2.2
-----------

Release 2.2 is the layout that ``make signoff`` builds from a clean
checkout of its commit (build rel22): the RTL with the APB side's request
held back once a core reset is seen (interface specification, Where
requests meet), synthesized and laid out anew at 625 ps with release 2.1's
flow, outline and pins (run record Release 2.2). Setup at SS has +14.3 ps of
slack and hold at FF +8.3 ps, the mean insertion of ``clk`` at its
registers is 241.3 ps at SS, the clock network without the registers' pins
takes 3.754 mW at TT, and the workload 70.95 mW. The routed layout has
91,100 cells, 1,342 of them spares. The sign-off command gives SIGNOFF PASS,
and the metal-only ECO rehearsal on a copy of it passes its own sign-off
with the frozen check judged.


Release 2.3
-----------

Release 2.3 is the layout that ``make signoff`` builds from a clean
checkout of its commit (build rel23): the RTL with a noise floor per column
in the QR unit (section QR unit), synthesized and laid out anew at 625 ps
with release 2.2's flow, outline and pins (run record Release 2.3). Setup at
SS has +17.4 ps of slack and hold at FF +7.5 ps, and the workload takes
71.34 mW. The routed layout has 90,485 cells, 1,342 of them spares. The
sign-off command gives SIGNOFF PASS, but its clock network misses two of
the targets above (261.3 ps of mean insertion at SS, 4.035 mW at TT),
which release 2.4 mends.

Release 2.4
-----------

Release 2.4 is the layout that ``make signoff`` builds from a clean
checkout of its commit (build rel24): release 2.3's RTL, synthesis and
placement, with a new clock tree (run record Release 2.4). The QR unit's
clock gate, which release 2.3's 276 new registers had taken a level deeper
in the tree, is split in four groups of about 715 registers, the leaves are
built to a slew of 46 ps, and the leaf recovery may take 4 ps. The mean
insertion of ``clk`` at its registers is 249.8 ps at SS and the clock
network takes 3.790 mW at TT, within the targets above. Setup at SS has
+14.0 ps of slack and hold at FF +5.9 ps, and the workload takes 71.12 mW.
The routed layout has 91,583 cells, 1,342 of them spares. The sign-off
command gives SIGNOFF PASS, and every own check passes.
