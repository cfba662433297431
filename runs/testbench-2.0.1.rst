Testbench of release 2.0.1
==========================

Release 2.0.1 keeps release 2.0's RTL, constraints, flow and layout and
mends its testbench. The bench of 2.0 ran ``clk`` at 626 ps instead of
625 ps, its ``pclk`` would have locked to ``clk`` at exactly 625 ps, its
early START search fell back without failing, and three mutants stayed
open: mutant 11 of the release draw, and the divider overflow corner and
the draw rotation bit of the review draws. This bench takes all of them,
and the survivors of four review draws at 625 ps besides. It stays at
twelve runs, and every check of 2.0's bench stays as it was.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Answers
   * - Timescale step of 100 fs, so ``+period_ns=0.625`` gives 625 ps
     - the workload at the design's period (design review row 32)
   * - ``pclk`` at 10.016 ns, which slips 16 ps a period against ``clk``
     - ``pclk`` never locks to ``clk``
   * - Each reset run prints the slip and the ``clk``-to-``pclk`` gaps it
       met, and fails if the gaps missed a quarter of the ``clk`` period
     - the phase moves within every run
   * - Every reset lasts the specification's shortest at the bench's clocks
       (three ``pclk`` periods, whole ``clk`` cycles for ``rst_n``)
     - no reset shorter than the minimum at either period
   * - The early START search fails when it finds no ``pclk`` edge within a
       quarter period after a ``clk`` edge in 64 edges
     - the early-START parts test an early START
   * - ``reset_core`` repeats its draw-period part at 678 ps with 45-cycle
       resets
     - mutant 11 of the release draw
   * - Cases ``overflow``, ``rotation``, ``divisor``, ``ramp`` and ``weak``
       in run ``modes``
     - review mutants 90 of seed 2, 27 of seed 3, 1 of seed 4 and 32 of
       seed 5
   * - Failure lines and the simulator's messages give the time in ns
     - the relabelled time figures

The ``workload`` run is unchanged, since it gives the power figure and
``bench_draw_excess_pct``.

Clocks
------

The bench's timescale step was 1 ps, so the 312.5 ps half period rounded to
313 ps and the workload ran ``clk`` at 626 ps (sign-off's bench check of
rel20: "the runs applied 0.626 ns"). The step is now 100 fs, which holds
the 312.5 ps and 339 ps halves exactly. Sign-off's bench check now reads
"the runs applied 0.625, 0.6328 ns". The second figure is ``reset_core``,
whose mean period includes its part at 678 ps.

At exactly 625 ps, 16 ``clk`` periods make one 10 ns ``pclk`` period, so
every ``pclk`` edge would fall 287.5 ps after a ``clk`` edge, and the
crossings would see one phase only. ``pclk`` now runs at 10.016 ns
(99.84 MHz). That is within sign-off's 1% of the design's 10 ns and slower
than the specification's 100 MHz, and it keeps the 16 ps slip per period
that 2.0 had by accident, so a run passes through every phase in 39
``pclk`` periods. Each reset run prints the slip and the gaps it met, and
fails when its ``pclk`` edges missed any quarter of the ``clk`` period. A
copy with ``pclk`` at 10.000 ns fails ``reset_apb``, ``reset_sweep`` and
``reset_both`` on this check ("pclk edges met only quarters 0010 of the clk
period"), and ``reset_core`` in its search (below). From the bench check of
the release run:

.. code-block:: text

   check reset_core: pclk slips 16.0 ps a period against clk at 625.0 ps, clk-to-pclk gaps 0.5 to 624.5 ps over 9745 pclk edges
   check reset_core at 678 ps: pclk slips -154.0 ps a period against clk at 678.0 ps, clk-to-pclk gaps 0.5 to 676.5 ps over 1834 pclk edges
   check reset_apb: pclk slips 16.0 ps a period against clk at 625.0 ps, clk-to-pclk gaps 0.5 to 624.5 ps over 12464 pclk edges
   check reset_sweep: pclk slips 16.0 ps a period against clk at 625.0 ps, clk-to-pclk gaps 0.5 to 624.5 ps over 21030 pclk edges
   check reset_both: pclk slips 16.0 ps a period against clk at 625.0 ps, clk-to-pclk gaps 0.5 to 624.5 ps over 4562 pclk edges

Every reset lasts the specification's shortest at the bench's clocks: at
least 30 ns and three ``pclk`` periods, and for ``rst_n`` whole ``clk``
cycles. That is 30.048 ns for both resets at 625 ps, and 30.510 ns
(45 cycles) for ``rst_n`` at 678 ps.

Early START search
------------------

The draw-period part of ``reset_core`` releases ``rst_n`` ahead of a
``pclk`` edge that follows a ``clk`` edge by less than a quarter period, so
that the START after it reaches the core as early as the synchronizers
allow. After 17 edges without such an edge, 2.0's search took the next edge
at any phase. At 625 ps with a 10 ns ``pclk`` all 35 searches of the run
would fall back at 287.5 ps, and at 2.0's 626 ps 16 of 35 did, so that part
passed without testing an early START each time. The search now fails if it
finds no such edge within 64 ``pclk`` edges, and the copy with a 10.000 ns
``pclk`` fails there ("early START: no pclk edge within a quarter clk
period after a clk edge in 64 pclk edges"). With the 10.016 ns ``pclk``
every search finds one:

.. code-block:: text

   check draw period: 35 early START searches, pclk edges 30.5 to 154.5 ps after a clk edge, at most 35 edges each
   check draw period at 678 ps: 35 early START searches, pclk edges 30.5 to 168.5 ps after a clk edge, at most 11 edges each

Mutant 11
---------

Mutant 11 keeps lane 0's west issue bit ``west_valid[1]`` through a core
reset. A reset in the cycle after a lane 0 draw is issued leaves a draw
that lane 0 starts once the reset ends, and its result reaches the MI unit.
If the next report's START reaches the MI unit first, that result counts as
the report's first draw and every later word shifts. If the START comes
later, it clears the MI unit's counters and the stray result is lost.

We traced it in a scratch copy of the bench that prints internal signals,
with the mutation written into a copy of the RTL (the copy fails
``reset_core`` at 678 ps with the same line as sign-off's mutant). Neither
copy is committed. Each reset came in the cycle after a lane 0 draw, and
the release lead was raised from 0 until the START in the next ``pclk``
cycle was accepted, which took a lead of 2 cycles in every case. Edges are
counted from the release of ``rst_n``. The run record Mutant survivors
counts from the first cycle with the synchronized reset high, which is
edge 3, so its 48 and 49 are edges 51 and 52 here.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ``pclk``
     - Phases traced
     - START at the MI unit
     - Stray result at the MI unit
   * - 678 ps
     - 10.000 ns
     - gaps 23 to 677 ps, 28 steps
     - edge 51 for gaps to 499 ps, 52 from 525 ps
     - edge 52
   * - 678 ps
     - 10.016 ns
     - gaps 19 to 675 ps, 28 steps
     - edge 51 for gaps to 457 ps, 52 from 481 ps
     - edge 52
   * - 625 ps
     - 10.000 ns
     - gaps 12.5 to 612.5 ps, 25 offsets
     - edge 55
     - edge 52
   * - 625 ps
     - 10.016 ns
     - gaps 0.5 to 608.5 ps, 25 steps
     - edge 55 for gaps to 556.5 ps, 56 from 582.5 ps
     - edge 52

The stray result takes a fixed 52 ``clk`` cycles through the synchronizer,
the lane and the return path. The START takes about 34.5 ns through the
APB side's synchronizers and registers and the core's request synchronizer,
which is 51 cycles at 678 ps and 55 at 625 ps. At 678 ps the START wins by
one cycle when the ``pclk`` edge falls early in the ``clk`` period, which is
what the search picks. A START in the same cycle as the stray result does
not show the mutant: with the search turned to gaps over 80% of the period,
the 678 ps run passes on the mutant. At 625 ps the earliest START comes
three cycles after the stray result at every phase, and a slower ``pclk``
only makes it later (edge 103 at 20 ns). Only a ``pclk`` faster than the
specification allows would bring it earlier (edge 50 at 9.0 ns). So no
START within the specification reaches the MI unit first at 625 ps, and
mutant 11 cannot be seen at the ports at that period. We list it as
unobservable at 625 ps.

The block is also specified at 678 ps, since the top may clock it at either
period. ``reset_core`` therefore repeats its draw-period part at 678 ps once
the part at the run's period has passed, with 45-cycle resets and the same
search. ``clk`` changes period at a falling edge, so that no half period is
shorter than 312.5 ps. The ``rst_n`` release monitor takes the last ``clk``
rise from its own record, so that it stays right after the change. In a run
at 678 ps the first pass is already at 678 ps and the second is left out.
The workload and every other part stay at the design's period. The mutant
now fails the release draw at 625 ps in the 678 ps part:

.. code-block:: text

   CHECK FAIL at 100394.8270 ns (clk cycle 160283): draw period at 678 ps, reset 4 cycles after the sixth word: word 4 before the reset is 0x2200000d, not the case's word

The catch still rests on a lead of one cycle at 678 ps. If the path from
APB to the MI unit became a cycle slower, the mutant would again be unseen.

New cases
---------

The case generator writes five more cases, and ``modes`` runs them after
its seven. Every existing case regenerates byte for byte. ``overflow``,
``rotation`` and ``divisor`` hold one fixed sample in each hypothesis, and
their other RBs are drawn as usual. Each fixed sample was found with the
model and a bit-level copy of the mutated logic, by drawing channels until
the mutated copy changed the report; the sample is then typed into the
generator. The search scripts are not committed.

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
     - an MI table with entry 2e at LLR index e
     - seed 5, mutant 32
   * - ``weak``
     - 8, 8, 64QAM
     - six RBs a hypothesis with channels of 8 to 32 LSB at N of 1 or 2,
       and an MI table of random entries
     - seed 4, mutant 1 and seed 5, mutant 32

The checks are the existing report comparison of ``modes``. Each case was
seen to fail on its mutant alone, on the draw's mutated build with this
bench and ``+signoff_mutant=N``; the first four at 625 ps and again at
678 ps with the same line, ``weak`` at 625 ps in a copy of ``modes`` that
runs it alone. With no mutant on, ``modes`` passes on every mutated build.

.. code-block:: text

   seed 2, 90: overflow: report word 1 is 0x10b0b421 (tlast 0), expected 0x10b0b41f (tlast 0)
   seed 3, 27: rotation: report word 1 is 0x10d0df0f (tlast 0), expected 0x10d0df02 (tlast 0)
   seed 4, 1:  divisor: report word 0 is 0x20000000 (tlast 0), expected 0x20000002 (tlast 0)
   seed 5, 32: ramp: report word 1 is 0x10a0ad5b (tlast 0), expected 0x10a0ad83 (tlast 0)
   seed 4, 1:  weak: report word 3 is 0x1180860d (tlast 0), expected 0x11808599 (tlast 0)
   seed 5, 32: weak: report word 1 is 0x10808fbd (tlast 0), expected 0x10808e6d (tlast 0)

- Seed 2, mutant 90 keeps the Q divider's ``first_q`` set while it steps,
  so the overflow flag is taken again at each step and ends as the test of
  the last partial remainder. Where Q overflows the remainders wrap, and in
  about 0.04% of random overflowing inputs the last one falls below N. Q is
  then a little below 2^32 - 1 (0xFFFC_338E for the sample in
  ``overflow``), which moves r11B, r12B, r22A, g and c, and the wideband MI
  of all four hypotheses changes.
- Seed 3, mutant 27 holds bit 1 of the g.Q low rotation product at 1, which
  adds 2 to a rotated noise sum whenever that bit is 0. It moves w only
  where the sum lies just below a rounding step, about once in 2^18 parts.
- Seed 4, mutant 1 clears bit 2 of the r12B divisor N r11B as stage 4 takes
  it. With the usual channels N r11B is above 100,000 and r12B moves by far
  less than an LSB. In ``divisor`` and in the weak RBs of ``weak`` it is a
  few thousand at most, and r12B and r22B change enough to move the report.
- Seed 5, mutant 32 gives lane 2 index 447 instead of 511 where an LLR
  clamps at the top. The default table holds 1024 at both, so only another
  table shows it. The ramp and random tables give every index its own
  entry.

``modes`` now runs 188 us of simulated time instead of 108 us.

Review draws
------------

The review draws ``signoff run signoff/cqi_engine.toml --only mutants --seed
N`` for N = 2 to 5 at 625 ps left 14 survivors with 2.0's bench (runs m20_s2
to m20_s5). The RTL is release 1.3's patched copy, so seeds 2 and 3 drew
the review mutants of release 1.3 again. Four survivors are caught by the
new cases, and we argue the other ten equivalent. None is left as a
weakness.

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
     - caught by ``divisor`` and ``weak``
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
     - caught by ``ramp`` and ``weak``
   * - seed 5, 97 (control)
     - bank 0 of the R buffer drains as if full whenever it is the drain
       bank
     - equivalent (H)
   * - seed 5, 105 (control)
     - lane 0's active counter decrements at 0 as well
     - equivalent (I)

The arguments are made by hand from the mutated line and the
specification, and no tool proved them. For the six of seeds 4 and 5 there
is one more piece of evidence, and it is not a proof: a copy of the bench
(outside the project, on release 2.0's bench) took a checksum of
every output at every ``clk`` and ``pclk`` edge, and with each of the six
mutants it gave the same checksums in all 12 runs (2.50 million ``clk``
cycles) as without one.

(A) In the clear branch the constant that selects the issue load is
inverted for lane 0, so a clear loads lane 0's counter with 31 instead of
0, and the counter runs down once the clear ends. The same clear empties
the QR unit and the R buffer, and the next draw needs a sample that has
passed QR stages 2 to 7 (16 to 18 cycles each, over 100 cycles in all), so
the counter is zero before lane 0 can be offered a draw. (The review of
1.3 described this mutant as leaving the counter as it was; the mutated
netlist shows the load of 31.)

(B) As in the review draws of release 1.3 (run record Mutant survivors,
section Review draws of release 1.3), both keep the MI unit's clock gate
open. While its enable is low every register on that clock reloads its own
value, since a table write comes only with the table enable and the average
divider is idle with ``done`` low whenever the MI state machine is idle.

(C) As in release 1.3: the flag is read only at phase 0, and between two
such reads it is inverted exactly four times.

(D) The flag is read inverted by its own hold path too, so from its setting
at the divider's first step it toggles on every edge of the QR unit's gated
clock. The rounding stage captures it 16 edges later, after 15 toggles, and
the inversion at the read cancels the odd count, so the capture sees the
true flag. The gate stays open over those edges, since its enable holds
while stage 5 is full. A flush or a core reset in between empties the
stage, and the next sample sets the flag again before its own capture.

(E) While the gate's enable is low every register on the QR unit's gated
clock keeps its value. The stage registers, dividers, roots and serial
multipliers change only on a take, step or capture of a full stage, the
Gram unit only while busy, and the input FIFO only on a beat, and each of
these holds the enable high. In shift mode the gate follows its test
enable, which the mutant inverts, and that only removes such edges.

(F) ``slice_min`` is minus half the level count (-1, -2, -4 or -8). For
QPSK bit 0 is already 1. For the others the compare becomes ``floor <
slice_min + 1``, which differs only at ``floor == slice_min``, and there
both arms give the same 4 bits.

(G) ``s3_sat_i`` is used only when ``s3_over_i`` is set. |t| is at most
32768 + k (M - 1), 108,158 at the largest, inside the 18-bit range, so the
overflow never occurs (the reason of the coverage exclusion for
``s3_over_i``).

(H) The mutant differs only while drain bank 0 is not full. Bank 0 then
starts reads of address 0 between the QR unit's writes instead of idling,
and each write still loads its own address. ``rb_avail`` and ``read_last``
use the true full flag, and the draw generator takes read data only in the
cycle after a read that ``rb_avail`` allowed, so no output uses the extra
reads. This is the class that the sign-off command sets aside as reads that
no output uses, and its analysis did not finish on this design.

(I) ``active_q`` wraps to 127 instead of stopping at 0, and it feeds only
lane 0's gate enable, so the lane's clock stays on after its draws end. The
mutant's counter is non-zero whenever the original's is, so it only adds
edges, after the original's gate has closed. By then the lane's valid,
first and last bits, its snapshot and send flags and its return bus are 0
and hold on an edge, and ``count_q`` holds because ``start_q`` is set only
in the cycle after an accept, when the original's gate is open too. The
other registers on that clock are pipeline data, loaded again with their
valid bit or with the first candidate of an ordering before anything reads
them.

Mutants by draw
---------------

Every draw is ``signoff run --only mutants`` on the final bench, at 625 ps
unless stated; the 678 ps draw runs on a scratch copy whose ``design.json``
sets ``clk``'s period and target to 0.678 ns. "Before" is 2.0's bench.

.. list-table:: Mutants caught, design of 30 and control of 20 (run)
   :header-rows: 1

   * - Draw
     - Period
     - Design, before
     - Design, after
     - Control, before
     - Control, after
     - Survivors after
   * - release (default seed)
     - 625 ps
     - 29 (rel20)
     - 30 (m201_func; rel201 the same)
     - 18
     - 18
     - 98, 110
   * - release (default seed)
     - 678 ps
     - 30 (fold_so)
     - 30 (m201_678)
     - 18
     - 18
     - 98, 110
   * - seed 2
     - 625 ps
     - 30 (m20_s2)
     - 30 (m201_s2)
     - 18
     - 19
     - 93
   * - seed 3
     - 625 ps
     - 28 (m20_s3)
     - 29 (m201_s3)
     - 18
     - 18
     - 15, 95, 97
   * - seed 4
     - 625 ps
     - 26 (m20_s4)
     - 27 (m201_s4)
     - 20
     - 20
     - 9, 19, 30
   * - seed 5
     - 625 ps
     - 28 (m20_s5)
     - 29 (m201_s5)
     - 18
     - 18
     - 27, 97, 105

The control survivors 98 and 110 of the release draw are argued equivalent
in the run record Mutant survivors. The bars (26 of 30 and 14 of 20) hold
in every draw.

Coverage
--------

Coverage is 99.94% of lines (1,731 of 1,732) and 99.73% of branches (747
of 749), as with 2.0's bench. The points left are the line and both arms of
``state <= single_subband ? EMIT_WIDE : PREPARE;`` (``rtl/cqi_mi.sv`` line
512), inside the branch whose exclusion says that COUNT never finds
``owe_wide`` without ``owe_subband``.

Run times
---------

Each run's simulated time and wall time are from the bench logs of
sign-off's bench check in the release runs of 2.0 (rel20) and 2.0.1
(rel201). The machine was busier during rel20's check, so the wall times
compare loosely; the simulated times are exact.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, 2.0 (us)
     - Simulated, 2.0.1 (us)
     - Wall, 2.0 (s)
     - Wall, 2.0.1 (s)
   * - ``workload``
     - 108
     - 108
     - 0.876
     - 0.476
   * - ``full``
     - 195
     - 195
     - 2.036
     - 1.053
   * - ``modes``
     - 108
     - 188
     - 0.895
     - 0.814
   * - ``backpressure``
     - 78
     - 78
     - 0.773
     - 0.371
   * - ``apb``
     - 209
     - 209
     - 1.010
     - 0.878
   * - ``framing``
     - 110
     - 110
     - 0.897
     - 0.548
   * - ``reset_core``
     - 92
     - 116
     - 0.554
     - 0.539
   * - ``reset_apb``
     - 125
     - 125
     - 0.685
     - 0.509
   * - ``reset_sweep``
     - 211
     - 211
     - 1.605
     - 0.931
   * - ``reset_both``
     - 46
     - 46
     - 0.258
     - 0.189
   * - ``cap``
     - 169
     - 169
     - 0.879
     - 0.805
   * - ``cap_config``
     - 72
     - 73
     - 0.346
     - 0.288

Sign-off's ``rtl_simulation_s``, all twelve runs together against its
40 s, is 7.26 s on rel201 (9.89 s on rel20). ``modes`` gains 80 us with the
five cases, and ``reset_core`` 24 us, of which the part at 678 ps takes
18 us and the searches that no longer fall back and the longer resets 6 us.
In the gate-level runs on the final netlist ``modes`` takes 159 to 173 s a
start, less than ``apb`` and ``reset_sweep``; sign-off's gatesim check
passed 24 of 24 on rel201.

Workload at 625 ps
------------------

The ``workload`` run is unchanged. At 625 ps its report takes the same window of 46,568
cycles by the block's counters as 2.0's run at 626 ps, with 4,368
draws, the same counter excess of -0.029% (-13.3 cycles) and 9 report words
that match the case. Its simulated time is 108 us in both, so it spans
172,724 ``clk`` edges at 625 ps against 172,348 at 626 ps.

.. list-table:: Sign-off's power check on the workload, TT (mW)
   :header-rows: 1

   * - Part
     - 2.0 at 626 ps (rel20)
     - 2.0.1 at 625 ps (rel201)
   * - internal
     - 55.792
     - 55.866
   * - switching
     - 6.709
     - 6.712
   * - leakage
     - 1.318
     - 1.318
   * - total with the SRAMs' fixed figures
     - 70.518
     - 70.596

The total is 0.11% higher, close to the 0.16% that the clock-scaled parts
would gain from 626 to 625 ps (the run record Speed grade of release 2.0
gave 70.62 mW scaled); the bar is 72.6 mW. ``pclk`` now runs at 10.016 ns
in the workload, which sign-off's power check reads as within its period
("runs pclk at 10.016 ns, and the mode func signs it off at 10 ns"). The APB
side takes 0.08 mW in all, so the 0.16% that its clock gives up is below
0.001 mW.

Release run
-----------

``make signoff RECORD=1`` on a clean checkout of ``8c1c3e6`` (build rel201)
rebuilt the block from synthesis and ran the whole sign-off on it, every own
check, and the rehearsal. From the sign-off command's run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     13 of 13 items passed, 151 s
   PASS  slack        42 of 42 items passed, 225 s
   PASS  power        4 of 4 items passed, 750 s
   PASS  gatesim      24 of 24 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1078 s
   figures: bench_draw_excess_pct=-0.029 synth_cells=79402 die_area_um2=46656 ... power_mw=70.596 period_ns=0.625 setup_slack_ns=0.012546 hold_slack_ns=0.00689
   SIGNOFF PASS cqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and from the driver's own lines:

.. code-block:: text

   power_report               PASS  power_report: every part, class and the total within 0.5% of sign-off's figures (rel201)
   base_rel20                 PASS  base fingerprint: 379733 components match eco/base_rel20.fingerprint

``signoff run signoff/cqi_engine.toml -D build=build/signoff --release`` on
the same build gives SIGNOFF PASS (29 pass, record 16 of 16).

The layout is release 2.0's. Its final placement matches 2.0's committed
fingerprint, and ``make view-digests BASE=build/rel20b/signoff`` finds the
final DEF, netlist, SPEF and GDS and every hand-off view equal to those of
the release run of ``60d6519``, 12 of 12 (GDS with its date fields masked);
``make liberty-diff`` against rel20b finds 0 of 480 arcs changed at SS and
at FF. Setup (+12.5 ps at SS), hold (+6.9 ps at FF), the clock tree and
every layout figure are therefore 2.0's, and the picture of the final
layout in the run record Speed grade of release 2.0
(``runs/pictures/final_rel20.png``) stands for this one too.

What failed or went unchecked
-----------------------------

- The ten equivalences are argued by hand. The port checksums cover the six
  of seeds 4 and 5 over one seed per run and are not a proof.
- Mutant 11 is unobservable at 625 ps. Its catch at 678 ps rests on a lead
  of one cycle.
- Only the draw-period part of ``reset_core`` runs at 678 ps in a run at
  625 ps. The other parts run at 678 ps only in the 678 ps draw.
- The four-state simulator's runs of this bench (run record Mutant
  survivors) were not repeated.
- The search scripts that found the fixed samples are not committed, and
  the samples stand in the generator as numbers.
