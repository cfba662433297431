Testbench 2.0.1: cases for the review draws
===========================================

The review draws of release 2.0 (``signoff run signoff/cqi_engine.toml
--only mutants --seed N`` for N = 2 to 5, clk at 625 ps, runs m20_s2 to
m20_s5) left 14 survivors with the release bench. The RTL is release 1.3's
patched copy, so seeds 2 and 3 drew the same mutants as the review draws of
release 1.3, and the two survivors that were open there (seed 2 mutant 90 and
seed 3 mutant 27) are open here too. Seeds 4 and 5 had not been drawn before.

We answered four survivors with new cases and argued the other ten
equivalent. No survivor is left as a weakness.

New cases
---------

The generator writes four more cases, and the ``modes`` run takes them after
its seven. The existing cases regenerate byte for byte. Three of the new cases
hold one fixed sample in each hypothesis, and their other RBs are drawn as
before. We found each fixed sample with the model and a bit-level copy of the
mutated logic, by drawing channels until the mutated copy changed the
report, and then typed the sample into the generator.

.. list-table::
   :header-rows: 1

   * - Case
     - RBs, hypotheses, modulation
     - Contents
     - Catches
   * - ``overflow``
     - 4, 4, 16QAM
     - a second column with D above N 2^20 at N = 9, so Q saturates
     - seed 2, mutant 90
   * - ``rotation``
     - 4, 2, 16QAM
     - a rotated noise sum of one draw one or two LSB below a rounding step
       of w
     - seed 3, mutant 27
   * - ``divisor``
     - 4, 2, 64QAM
     - nearly parallel columns at N = 2, so N r11B is small against r12B
     - seed 4, mutant 1
   * - ``ramp``
     - 8, 2, 256QAM
     - an MI table with entry 2e at LLR index e, the usual special samples
     - seed 5, mutant 32

The checks are the existing report comparison of ``modes``. Each case was
seen to fail on its mutant alone, on the draw's mutated build with our bench
and ``+signoff_mutant=N``, at 625 ps and again at 678 ps with the same line:

.. code-block:: text

   seed 2, 90: overflow: report word 1 is 0x10b0b421 (tlast 0), expected 0x10b0b41f (tlast 0)
   seed 3, 27: rotation: report word 1 is 0x10d0df0f (tlast 0), expected 0x10d0df02 (tlast 0)
   seed 4, 1:  divisor: report word 0 is 0x20000000 (tlast 0), expected 0x20000002 (tlast 0)
   seed 5, 32: ramp: report word 1 is 0x10a0ad5b (tlast 0), expected 0x10a0ad83 (tlast 0)

The words that fail are the ones the model's copy of each mutant predicted.
With no mutant on, ``modes`` passes on all four mutated builds.

- Seed 2, mutant 90 keeps the Q divider's ``first_q`` set while it steps, so
  the overflow flag is taken again at each step and ends as the test of the
  last partial remainder. Where Q overflows, the remainders wrap, and in
  about 0.04% of random overflowing inputs the last one falls below N, which
  leaves Q a little below 2^32 - 1 (0xFFFC_338E for the sample in
  ``overflow``). That moves r11B, r12B, r22A, g and c, and the wideband MI of
  all four hypotheses changes.
- Seed 3, mutant 27 holds bit 1 of the g.Q low partial product at 1, which
  adds 2 to a rotated noise sum whenever that bit is 0. It moves w only where
  the sum lies just below a rounding step, about once in 2^18 parts.
- Seed 4, mutant 1 clears bit 2 of the r12B divisor N r11B as stage 4 takes
  it. With the usual channels N r11B is large and r12B moves by far less than
  an LSB. In ``divisor`` r12B and r22B change enough to move two subband CQIs.
- Seed 5, mutant 32 gives lane 2 index 447 instead of 511 where an LLR clamps
  at the top. The usual table holds 1024 at both, so only another table shows
  it. The ramp table gives every index its own entry.

``modes`` now runs 149 us of simulated time instead of 108 us. The twelve runs
take 7.1 s of wall time together in the bench check.

Survivors of seeds 2 to 5
-------------------------

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Verdict
   * - seed 2, 90 (control)
     - the Q divider's ``first_q`` stays set while it steps
     - caught by ``overflow``
   * - seed 2, 93 (control)
     - a core reset or flush loads lane 0's issue wait counter with 31
     - equivalent (A)
   * - seed 3, 15 (design)
     - the MI unit's clock gate test enable stuck at 1
     - equivalent (B)
   * - seed 3, 27 (design)
     - bit 1 of the g.Q low rotation product stuck at 1
     - caught by ``rotation``
   * - seed 3, 95 (control)
     - the draw generator's entry flag inverted on every tick but a restart
     - equivalent (C)
   * - seed 3, 97 (control)
     - the MI unit's busy term ``issue_valid`` stuck at 1
     - equivalent (B)
   * - seed 4, 1 (design)
     - bit 2 of the r12B divisor stuck at 0 as stage 4 takes it
     - caught by ``divisor``
   * - seed 4, 9 (design)
     - the g.I divider's overflow register read inverted
     - equivalent (D)
   * - seed 4, 19 (design)
     - the QR unit's clock gate test enable inverted, so the gate is held on
     - equivalent (E)
   * - seed 4, 30 (design)
     - bit 0 of ``slice_min`` stuck at 1 in lane 1's lower slice compare
     - equivalent (F)
   * - seed 5, 27 (design)
     - bit 3 of ``slice_high`` stuck at 1 in lane 1's saturated slice
     - equivalent (G)
   * - seed 5, 32 (design)
     - lane 2 gives index 447 instead of 511 at the top clamp
     - caught by ``ramp``
   * - seed 5, 97 (control)
     - bank 0 of the R buffer drains as if full whenever it is the drain bank
     - equivalent (H)
   * - seed 5, 105 (control)
     - lane 0's active counter decrements at 0 as well
     - equivalent (I)

The arguments are made by hand from the mutated line and the specification.
No tool proved them.

(A) In the clear branch the constant that selects the issue load is
inverted for lane 0, so a clear loads lane 0's counter with 31 instead of 0,
and the counter runs down once the clear ends. The same clear empties the QR
unit and the R buffer, and the next draw needs a sample that has passed QR
stages 2 to 7 (16 to 18 cycles each, over 100 cycles in all), so the counter
is zero before lane 0 can be offered a draw. The review draws of release 1.3
saw at least 326 cycles from a clear to the next issue over all runs.

(B) As in the review draws of release 1.3 (run record Mutant survivors,
section Review draws of release 1.3), both keep the MI unit's clock gate open.
While its functional enable is low every register on that clock reloads its
own value, since a table write comes only with the table enable and the
average divider is idle with ``done`` low whenever the MI state machine is
idle.

(C) As in release 1.3: the flag is read only at phase 0, and between two such
reads it is inverted exactly four times.

(D) The mutant feeds the inverted output back into the register's hold path,
so the register toggles on every clock edge but the first step, and its
reader sees it inverted. The first step comes at stage count 0 and the capture
at count 16, with the stage's clock running throughout, so 15 toggles lie in
between and the captured flag equals the true one for every sample.

(E) While the gate's enable is low every register on the QR unit's gated
clock reloads its own value. The stage registers, dividers, roots and serial
multipliers change only on a take, step or capture of a full stage, the Gram
unit only while busy, and the input FIFO only on a beat, and each of these
holds the enable high.

(F) ``slice_min`` is minus half the level count (-1, -2, -4 or -8). For QPSK
bit 0 is already 1. For the others the compare becomes ``floor < slice_min +
1``, which differs only at ``floor == slice_min``, and there both arms give the
same 4 bits.

(G) ``s3_sat_i`` is used only when ``s3_over_i`` is set. |t| is at most
32768 + k (M - 1), 108,158 at the largest, inside the 18-bit range, so the
overflow never occurs (the reason of the coverage exclusion for
``s3_over_i``).

(H) The mutant differs only while drain bank 0 is not full. Bank 0 then
starts reads of address 0 between the QR unit's writes instead of idling, and
each write still loads its own address. ``rb_avail`` and ``read_last`` use
the true full flag, and the draw generator takes read data only in the cycle
after a read that ``rb_avail`` allowed, so no output uses the extra reads.
This is the class that the sign-off command sets aside as reads that no
output uses, and its analysis did not finish on this design.

(I) ``active_q`` wraps to 127 instead of stopping at 0, and it feeds only
lane 0's gate enable, so the lane's clock stays on after its draws end. Every
register on that clock is either cleared and loaded under a valid flag
(minima, snapshot, send delay, return bus) or a data stage that each draw's
first candidate reloads before a valid candidate reads it, so the extra edges
load values that nothing uses.

Figures
-------

Mutants caught, before (release bench, runs m20_s2 to m20_s5) and after (this
bench, runs hc_s2 to hc_s5), at 625 ps with ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Design, before
     - Design, after
     - Control, before
     - Control, after
   * - seed 2
     - 30 of 30
     - 30 of 30
     - 18 of 20
     - 19 of 20
   * - seed 3
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - seed 4
     - 26 of 30
     - 27 of 30
     - 20 of 20
     - 20 of 20
   * - seed 5
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20

The bars (26 of 30 and 14 of 20) hold in every draw. Seed 4 stood at the
design bar before. The survivors left after are the ten argued above: 93 of
seed 2, 15, 95 and 97 of seed 3, 9, 19 and 30 of seed 4, and 27, 97 and 105
of seed 5.

``signoff run signoff/cqi_engine.toml --only design,bench,coverage -j 4``
(run hc_bench) passes: design 14 of 14, bench 16 of 16, coverage 99.94% of
lines and 99.73% of branches, as in release 2.0. The only points left
uncovered are both arms of ``state <= single_subband ? EMIT_WIDE : PREPARE;``
(``rtl/cqi_mi.sv`` line 512), inside the branch whose exclusion says that
COUNT never finds ``owe_wide`` without ``owe_subband``. ``modes`` also passes
at 678 ps.

The release draw at the default seed with this bench at 625 ps (run hc_s0)
catches 29 of 30 design mutants and 18 of 20 in control. Its survivors are
11, 98 and 110, which the cases here do not answer. We did not run the
default draw at 678 ps or the gate-level runs.
