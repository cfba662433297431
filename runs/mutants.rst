Mutant survivors
================

The sign-off mutant check on the RTL of int11 left one survivor of 30 in the
design and two of 20 in control. Each got a closer look: one now fails a new
check in the bench, and the other two cannot change anything at the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 11 (design)
     - lane 0's west issue bit ``west_valid[1]`` keeps its value through a
       core reset
     - caught by run ``reset_core``, part "draw period"
   * - 98 (control)
     - the QR rounding stage ``g_g[1]`` loads ``zero_q`` while its capture
       enable is low
     - equivalent
   * - 110 (control)
     - lane 1's south flush bit ``south_flush[1]`` keeps its value through a
       core reset
     - equivalent

Mutant 11. If a core reset comes in the cycle after a draw is issued, lane 0
starts a draw that does not exist once the reset ends, and its result reaches
the MI unit 49 cycles later. The earliest START that the APB side accepts
reaches the MI unit at cycle 48, so the stray draw is counted as the new
report's first draw and every later word shifts. The new part of
``reset_core`` runs the ``narrow`` case, finds how late ``rst_n`` can be
released ahead of a ``pclk`` edge and still have the next START accepted (two
``clk`` cycles), and then applies a minimum-length core reset in each of 32
cycles of steady draw issue, each followed by that earliest START. Two of the
32 offsets catch the mutant ("word 4 before the reset is 0x2200000d, not the
case's word"). The catch rests on a lead of one cycle: if the path from APB
to the MI unit ever gets a cycle slower, this mutant can no longer be seen.
The run takes 92 us of simulated time instead of 62. At 625 ps the START
comes three cycles after the stray result at every phase, so from release
2.0.1 ``reset_core`` repeats the part at 678 ps (run record Testbench of
release 2.0.1, section Mutant 11).

Mutant 98. ``zero_q`` takes ``s5_r11_b == 0``. ``s5_r11_b`` is loaded only
when a sample enters stage 5, and the next sample cannot enter until this one
moves on, so it is constant while the sample waits. The mutant loads the same
value on each of the 16 cycles before the capture and after it, and the value
is read only when the sample moves to stage 6, after the capture. Both
versions hold the same value there, and a reset or flush empties the stage
first.

Mutant 110. It matters only if a core reset comes during the 64-cycle flush
after a framing error. The reset clears the lane taps ``south_flush[2]`` and
``[3]``, and after it lanes 1 and 2 each see one more cycle of flush while
idle, since no draw can reach them within two cycles of a reset. The extra
flush writes what the reset already wrote, plus one extra gated clock edge
that reloads data registers which are overwritten before any valid candidate
reads them. In a copy of the RTL with that register's reset removed, a reset
20 cycles into a flush left every port equal to the original over 9,100
cycles, and the full bench passed on the copy.

Figures (``signoff run --only mutants`` and ``--only bench,coverage`` on the
bench with the new part): 30 of 30 design mutants caught, 18 of 20 in control
(the two above), bench 14 of 14, coverage 99.94% of lines and 99.73% of
branches.

The bench also runs in the simulator of the project's four-state check. There
the run ``reset_both`` failed in its test-mode part ("after test mode: report
word 0 is 0xf0000002"), with this bench and the one before it. The bench
dropped ``test_mode`` in the time step in which the reset synchronizer's
second stage updates, so whether the core's registers saw one more reset
depended on the order in which the simulator evaluated them; the simulator
took the reset and Verilator did not. A copy that drops ``test_mode`` half a
cycle earlier fails the same way in both, so the check after test mode does
catch a second reset. The bench now drops ``test_mode`` at a falling edge two
clock edges after the release, and all ten runs pass in both simulators
(``reset_both`` at seeds 1 to 8), with bench 14 of 14 and the same mutant
figures in sign-off.

Review draws of release 1.3
---------------------------

The sign-off command's mutant check on the CQI cap's patched copy passed with
its own draw on rel13b (30 of 30 design mutants, 18 of 20 in control, the
two control survivors above). Two further draws for review, ``signoff run
signoff/cqi_engine_cap.toml --only mutants --seed 2`` and ``--seed 3`` on the
same build, left eight survivors, all in logic that release 1.2 already had.
The release bench of 1.2 is locked, so the new checks went into the patched
bench's cap run, after the release (specification, section CQI cap: the
functional ECO of release 1.3).

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Outcome
   * - seed 3, 9 (design)
     - bit 4 of the MI average reads 0 in the threshold compare
     - caught by the new threshold check: "single thresholds, rotation 0:
       report word 2 is 0x2100000c (tlast 0), expected 0x2100000d"
   * - seed 3, 12 (design)
     - the QR input stage's running flag takes ``error`` inverted, so
       ``s_chan_tready`` drops for a cycle after a report's first beat
     - caught by the new first-sample check: "first sample's beat 2 taken 3
       cycles after its first beat, expected 2"
   * - seed 2, 93 (control)
     - a core reset or flush leaves lane 0's issue wait counter as it was
     - equivalent: the counter holds at most 31 cycles and runs down once
       the clear ends, while a draw can issue only after a new START has
       crossed the APB access and both synchronizers and its first sample
       has passed the QR unit; over all 12 bench runs the shortest gap from
       a clear to the next issue was 326 cycles
   * - seed 3, 95 (control)
     - the draw generator's entry flag is inverted on every tick but a
       restart
     - equivalent: it is read only at phase 0, and between two such reads
       it is inverted exactly four times
   * - seed 3, 15 (design) and 97 (control)
     - the MI unit's clock gate is held on (test enable stuck at 1, or the
       busy term stuck at 1)
     - equivalent: while the gate's enable is low every register on that
       clock reloads its own value, since a table write comes only with the
       table enable and the average divider is idle with ``done`` low
       whenever the MI state machine is idle
   * - seed 2, 90 (control)
     - the QR divider's ``first_q`` stays set while it steps, so the
       overflow flag is taken again at every step
     - open in 1.3: it differs only where the quotient saturates with a
       non-zero noise and the last partial remainder wraps below the noise
       (0.1 to 0.3% of such inputs in a model of the divider, from a noise
       of 4 up, each leaving the quotient at 0xFFF0_0000 or more); caught
       from release 2.0.1 by case ``overflow``
   * - seed 3, 27 (design)
     - bit 1 of the g.Q rotation product is stuck at 1
     - open in 1.3: it changes the rotated noise only about once in 2^18
       parts, and the special channels of the cases never reach that
       window; caught from release 2.0.1 by case ``rotation``

The equivalences are argued by hand from the mutated line and the
specification, not proved by a tool. The first-sample check reads the
interface's sentence that ``s_chan_tready`` may fall between samples as the
only place it may fall inside a report.

Each new check was seen to fail on its mutant alone (the mutated design with
``+signoff_mutant=N``). With them, seed 3 catches 28 of 30 design mutants
(26 before) and 18 of 20 in control, and seed 2 30 of 30 and 18 of 20, as
before. The sign-off command's design, bench, coverage, gatesim and mutants
checks pass with the new bench on rel13b's change (its own draw: 30 of 30
and 18 of 20; coverage 99.94% of lines and 99.73% of branches; the
gate-level runs on the synthesized and final netlists 24 of 24).
