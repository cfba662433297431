Testbench of release 2.0.1
==========================

The testbench takes the clk period from ``+period_ns``, which sign-off sets
to the design's 0.625 ns, and drives pclk from a generator of its own. In
release 2.0 neither clock was what it seemed. The bench's timescale had a
1 ps step, so the 312.5 ps half period rounded to 313 ps and clk ran at
626 ps (sign-off's bench check: "the runs applied 0.626 ns"). At exactly
625 ps, 16 clk periods make one 10 ns pclk period, so every pclk edge would
fall 287.5 ps after a clk edge in every run, and the crossings would see one
phase only.

Clocks
------

- The timescale step is now 100 fs, which holds 312.5 ps and 339 ps halves
  exactly. Sign-off's bench check reads "the runs applied 0.625, 0.6328 ns"
  (the second figure is ``reset_core``, whose mean period includes a part at
  678 ps, see below).
- pclk runs at 10.016 ns (99.84 MHz), within sign-off's 1% of the design's
  10 ns and slower than the specification's 100 MHz. Its edges slip 16 ps a
  period against the 625 ps clk, the slip that 2.0 had by accident, so a run
  passes through every phase in 39 pclk periods.
- Each reset run prints the slip and the clk-to-pclk gaps that it met, and
  fails when its pclk edges missed a quarter of the clk period. A copy with
  pclk at 10.000 ns fails ``reset_apb``, ``reset_sweep`` and ``reset_both``
  on this check ("pclk edges met only quarters 0010 of the clk period"), and
  ``reset_core`` in its early START search (below).
- Failure lines and the simulator's own messages give the time in ns.

.. code-block:: text

   check reset_core: pclk slips 16.0 ps a period against clk at 625.0 ps, clk-to-pclk gaps 0.5 to 624.5 ps over 9745 pclk edges
   check reset_core at 678 ps: pclk slips -154.0 ps a period against clk at 678.0 ps, clk-to-pclk gaps 0.5 to 676.5 ps over 1834 pclk edges

Every reset lasts the specification's shortest at the bench's clocks: 30 ns,
no less than three pclk periods, and for ``rst_n`` whole clk cycles. That is
30.048 ns for both resets at 625 ps, and 30.510 ns (45 cycles) for ``rst_n``
at 678 ps. The 48 ps over 30 ns comes from the slower pclk.

Early START search
------------------

The draw-period part of ``reset_core`` releases ``rst_n`` ahead of a pclk
edge that follows a clk edge by less than a quarter clk period, so that the
START after it reaches the core as early as the synchronizers allow. After
17 pclk edges without such an edge, 2.0's search took the next edge at any
phase. At 625 ps with a 10 ns pclk all 35 searches of the run fell back at
287.5 ps, and at 2.0's 626 ps 16 of 35 did, so the part passed without
testing an early START. The search now fails if it finds no such edge within
64 pclk edges, and the copy with a 10.000 ns pclk fails there ("early START:
no pclk edge within a quarter clk period after a clk edge in 64 pclk
edges"). With the 10.016 ns pclk every search finds an edge:

.. code-block:: text

   check draw period: 35 early START searches, pclk edges 30.5 to 154.5 ps after a clk edge, at most 35 edges each
   check draw period at 678 ps: 35 early START searches, pclk edges 30.5 to 168.5 ps after a clk edge, at most 11 edges each

Mutant 11
---------

Mutant 11 keeps lane 0's west issue bit ``west_valid[1]`` through a core
reset. A reset in the cycle after a lane 0 draw is issued leaves a draw that
lane 0 starts once the reset ends, and its result reaches the MI unit. If the
next report's START reaches the MI unit first, that result counts as the
report's first draw and every later word shifts. If it comes later, START
clears the MI unit's counters and the stray result is lost.

We traced it in a scratch copy of the bench that prints internal signals,
with the mutation written into a copy of the RTL (the copy fails
``reset_core`` at 678 ps with the same line as sign-off's mutant). Each
reset came in the cycle after a lane 0 draw, and the release lead was raised
from 0 until the START in the next pclk cycle was accepted. Edges are
counted from the release of ``rst_n``, edge 1 being the first clk rise after
it. The synchronized reset is first seen high at edge 3 in every case, and
the run record Mutant survivors counts its cycles from there (its 48 and 49
are edges 51 and 52 below).

.. list-table::
   :header-rows: 1

   * - clk
     - pclk
     - Phases traced
     - Least lead accepted
     - START at the MI unit
     - Stray result at the MI unit
   * - 678 ps
     - 10.000 ns
     - gaps 23 to 677 ps, 28 steps
     - 2 cycles
     - edge 51 for gaps to 499 ps, 52 from 525 ps
     - edge 52
   * - 678 ps
     - 10.016 ns
     - gaps 19 to 675 ps, 28 steps
     - 2 cycles
     - edge 51 for gaps to 457 ps, 52 from 481 ps
     - edge 52
   * - 625 ps
     - 10.000 ns
     - gaps 12.5 to 612.5 ps, 25 pclk offsets
     - 2 cycles
     - edge 55
     - edge 52
   * - 625 ps
     - 10.016 ns
     - gaps 0.5 to 608.5 ps, 25 steps
     - 2 cycles
     - edge 55 for gaps to 556.5 ps, 56 from 582.5 ps
     - edge 52

The stray result takes a fixed 52 clk cycles through the synchronizer, the
lane and the return path. The START takes about 34.5 ns through the APB
side's synchronizers and registers and the core's request synchronizer
(51 x 678 ps, 55 x 625 ps). At 678 ps the START wins by one cycle when the
pclk edge falls early in the clk period, which is what the search picks. A
START that arrives in the same cycle as the stray result does not show the
mutant: with the search turned to gaps over 80% of the period, the 678 ps
run passes on the mutant. At 625 ps the earliest START comes three cycles
after the stray result at every phase, and a slower pclk only makes it
later (edge 103 at 20 ns). Outside the specification a 9.0 ns pclk would
bring it to edge 50. No START within the specification can reach the MI
unit first at 625 ps, so mutant 11 cannot be seen at the ports at that
period, and we list it as unobservable at 625 ps.

The block is also specified at 678 ps, since the top may clock it at either
period. ``reset_core`` therefore repeats its draw-period part at 678 ps once
the part at the run's period has passed, with 45-cycle resets and the same
search. clk changes period at a falling edge, so that no half period is
shorter than 312.5 ps. The workload and every other part stay at the
design's period. The mutant now fails the run at 625 ps in the 678 ps part:

.. code-block:: text

   CHECK FAIL at 100394.8270 ns (clk cycle 160283): draw period at 678 ps, reset 4 cycles after the sixth word: word 4 before the reset is 0x2200000d, not the case's word

In a run at 678 ps the part at the run's period is already at 678 ps and
the second is skipped. The 678 ps draw catches the mutant in that part, as
the 2.0 bench did.

Results
-------

The check runs are ``signoff run signoff/cqi_engine.toml --only
design,bench,coverage`` (hb_bench), ``--only mutants`` (hb_mut625), the same
on a scratch copy whose ``design.json`` sets clk's period and target to
0.678 ns (hb_mut678), and ``-D build=build/rel20/signoff --only gatesim``
on release 2.0's layout (hb_gatesim, 1,686 s). The layout of build rel20
stands in its folder ``signoff``, so ``-D build=build/rel20`` finds no
netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - 2.0 bench
     - This bench
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16
     - 16 of 16
   * - coverage, lines and branches
     - 99.942%, 99.733%
     - 99.942%, 99.733%
   * - mutants at 625 ps, design and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - mutants at 678 ps, design and control
     - 30 of 30, 18 of 20 (fold_so)
     - 30 of 30, 18 of 20
   * - gatesim
     - 24 of 24 (rel20)
     - 24 of 24

The control survivors are 98 and 110 at both periods, as in release 2.0, and
the run record Mutant survivors argues them equivalent:

.. code-block:: text

   survivor 98 (control): rtl/cqi_qr_round.sv:24: u_qr.g_g[0].u_round.capture inverted as the condition of 'if (capture) begin', in the logic of u_qr.g_g[1].u_round.zero_q
   survivor 110 (control): rtl/cqi_engine.sv:372: g_lane[0].u_lane.rst_n inverted in 'south_flush[s] <= 1'b0', in the logic of south_flush

Run times, the bench logs' walltime in seconds, with the 2.0 bench and this
one on the same machine (hb_base and hb_bench):

.. list-table::
   :header-rows: 1

   * - Run
     - 2.0 bench
     - This bench
     - Simulated (us)
   * - workload
     - 0.484
     - 0.478
     - 108
   * - full
     - 1.047
     - 1.021
     - 195
   * - modes
     - 0.458
     - 0.462
     - 108
   * - backpressure
     - 0.312
     - 0.302
     - 78
   * - apb
     - 0.829
     - 0.793
     - 209
   * - framing
     - 0.486
     - 0.496
     - 110
   * - reset_core
     - 0.400
     - 0.547
     - 92 to 116
   * - reset_apb
     - 0.532
     - 0.502
     - 125
   * - reset_sweep
     - 0.953
     - 0.946
     - 211
   * - reset_both
     - 0.218
     - 0.179
     - 46
   * - cap
     - 0.811
     - 0.780
     - 169
   * - cap_config
     - 0.307
     - 0.284
     - 72 to 73
   * - all runs
     - 6.836
     - 6.783
     -

Sign-off's figure ``rtl_simulation_s`` is the last row, against its 40 s.
Of the 24 us that ``reset_core`` gained, the 678 ps part takes 18 us, and
the searches that no longer fall back and the longer resets take 6 us.

Not run
-------

- The four-state simulator's runs of the bench were not repeated.
- Only the draw-period part of ``reset_core`` runs at 678 ps in a run at
  625 ps. The other reset parts run at 678 ps only in the 678 ps draw.
