Design review
=============

Before design work, each kind of failure was worked through concrete cases
against the requirements and the plan alone: the case is stated with its
numbers, and the plan either handles it or the row gives the fix. A second
pass over the plan added four cases (rows 14 to 17). Each row gives the
failing case, its severity, the fix in the design, and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. Both orderings formed from the same deviates: with R = I, QPSK
       x = (+1, +1) and deviates (-1.2, +0.1) both LLRs read 0, where one
       received vector gives 0.8 and 4.4.
     - high
     - Ordering B uses the rotated noise G n with G = Q_B^H Q_A, from g and c
       computed in the QR unit.
     - model check of LLRs against exhaustive max-log on orthonormal and
       ill-conditioned channels; model check that z_B = G z_A
   * - 2. Noise scale off by two: unit real deviates make the noise CN(0, 2),
       and QPSK bit MI at 5 dB reads 0.552 instead of 0.859.
     - high
     - Noise variance is per complex resource element, the deviates have
       variance 1/2 per real part, and the LLR is min(bit 1) - min(bit 0).
     - model check of QPSK MI at 0, 5 and 10 dB against the closed form
   * - 3. The kit's SRAM model ORs a write into the old word, so the
       workload's third batch (34 samples over bank 0) and a table reload
       read back corrupted.
     - medium
     - The project's own behavioural model of the three macros (a write
       replaces the word) is used by every simulation and named as their
       model in sign-off.
     - ``workload`` (third batch refills bank 0); ``apb`` (second table load)
   * - 4. Gated registers never saw the synchronous reset, because the
       activity enables are 0 in reset.
     - high
     - Every clock gate is enabled while its domain is in reset; the gate's
       latency counts in the minimum reset length.
     - four-state reset check; gate-level runs from random starts;
       ``reset_both``
   * - 5. A core reset broke the four-phase pair: a START acknowledged just
       before rst_n fell restarted the report after reset while software got
       PSLVERR.
     - high
     - START and table writes are non-posted, the core acts on a request
       only after seeing it low since its reset, the core-in-reset
       synchronizer starts in reset, and rst_n lasts at least 30 ns.
     - ``reset_sweep`` (a core reset in every pclk phase of the START and
       table-write handshakes)
   * - 6. A registered m_rpt_tready lost or repeated words.
     - high
     - m_rpt_tready drives the report output register's load enable
       directly.
     - ``backpressure`` (random tready, word by word)
   * - 7. No framing recovery on the channel stream after a core reset in
       mid-report or an RB count off by one.
     - medium
     - s_chan_tuser marks a report's first beat, a misplaced or missing tlast
       or tuser ends the report with the FRAME status, and beats are dropped
       up to the next tuser.
     - ``framing``; ``reset_core`` (reset in mid-sample)
   * - 8. Counters crossed bit by bit: a read across the carry from 0x0FFFF
       to 0x10000 could return 0x1FFFF.
     - medium
     - Counters and status are copied into holding registers at report end
       and read only as that held copy.
     - ``apb`` (reads during a report return the previous report's values)
   * - 9. Corner square and west leg over-full (66% and 80%) with the south
       leg at 41%.
     - high
     - The MI unit, its macros and APB stand at the south leg's root, and
       the floorplan script assigns lanes so that no region is more than 5
       points above the average density.
     - first floorplan, with each region's density reported
   * - 10. Combinational APB read path had 0.48 ns in shift against 4.5 ns of
       input delay.
     - high
     - apb_prdata and apb_pready come from registers, with one wait state.
     - shift-mode timing at sign-off
   * - 11. 16 scan chains of about 1,100 flops, over the plan's 1,000.
     - medium
     - 24 chains on clk and 1 on pclk, confirmed from the first synthesis's
       flop count.
     - scan-stitch report and the shift simulation of every chain
   * - 12. An SRAM clock lead of 40 ps at SS is only about 20 ps at FF and
       misses the 50 ps input hold.
     - medium
     - The lead is specified at FF (at least 35 ps), SRAM inputs leave
       registers directly, and hold cells cover the rest.
     - FF hold at sign-off, with the hold cells on SRAM inputs counted
   * - 13. Setting L from the synthesized count ignores about 12% of
       placement growth.
     - medium
     - L is set from the synthesis count and the growth that the first
       placement measures.
     - first placement, with cells counted at each stage
   * - 14. A 4x4 layer-2 window leaves one 256QAM bit with a single value:
       with r12 = 0 and r11 = r22 = sqrt(10), the window {5, 7, 9, 11} keeps
       the bit that flips at 4 and 12 constant, and its LLR saturates where
       the true LLR is about 1.4.
     - high
     - 64QAM and 256QAM enumerate the centre, the nearest level with each
       label bit inverted in each dimension, and fixed neighbours up to 16,
       so both values of every layer-2 bit are reached.
     - model checks (no minimum left at its start value; MI against
       exhaustive max-log over SNR)
   * - 15. Asynchronous clock groups cancel the set_max_delay bounds on the
       crossings, so a slow noise-table data bit could arrive after its
       synchronized request.
     - high
     - No clock groups; every crossing has set_max_delay
       -ignore_clock_latency and a hold-only false path.
     - sign-off timing checks constrained and exceptions
   * - 16. Unequal lane latencies break the in-order arrival at the MI unit:
       at L = 8 a corner draw can overtake a far-west one at a subband
       boundary.
     - medium
     - Each lane waits a fixed SEND_DELAY so that every lane's latency from
       issue to the MI unit is the same.
     - RTL assertion of arrival order; ``modes`` with the ``order`` case
       (alternating subbands)
   * - 17. After a core reset the next report is joined to the aborted one
       on the report stream, which has no start marker.
     - medium
     - After every core reset the first word is an ABORT status word with
       tlast, which ends the cut packet.
     - ``reset_core``

Release 1.3: CQI cap
--------------------

The change request of release 1.3 (CQI_CAP in CONFIG and revision 2 of ID,
made in metal only on the base of release 1.2) was reviewed against the
interface specification and this specification alone, by working the cap,
the register accesses, each reset, the crossing, scan, clocks, equivalence
and the spares' reach through concrete cases. The rows give what it found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18. A spare flop that takes a register's name is a cell gone and a
       cell added wherever cells are paired by name, so a frozen check of
       the base layers that pairs by name would fail on each of the eight
       new registers.
     - high
     - None needed in the design: sign-off's base_layers item compares
       masters, places and orientations, and counts the renames as
       cells_added and cells_removed. Both are held to exactly 8 by goals
       of the change's configuration.
     - sign-off frozen on the change (base_layers, pins, outline) and its
       goals on cells_added, cells_removed and cells_moved
   * - 19. The spare plan's recipe for a new register (an AOI22 and an
       inverter on the flop's D) has no reset term: after presetn a
       CONFIG bit 16 written as 1 would still read 1, and with only QN the
       flop could end up holding the inverse of the register.
     - medium
     - Each new register's D is its exact next state, reset and enable
       included, as an OAI22 of the inverted terms; the flop holds the
       register's value and QN its inverse. The specification says so.
     - sign-off equiv (next states, resets); ``cap_config`` (presetn
       between the CONFIG write and START)
   * - 20. Read as min(field, k) for every k, the bench rule expects all
       CQIs at 0 for k = 0, where a cap of 0 means no cap, and RTL that
       drops the test for 0 would pass it.
     - medium
     - The rule holds for k = 1 to 15; at k = 0 the expected report is the
       case's own. Every sweep starts with the case uncapped.
     - ``cap`` (uncapped run of each case, and caps on both sides of its
       CQIs)
   * - 21. A small set of caps can miss a comparison fault that shows only at
       count = cap + 1 with an even cap (cap 6 and a CQI of 7).
     - medium
     - The bench sweeps caps below, at and above each case's CQIs (1 to 15
       over CQIs 0 to 15); every pair of count and cap is covered by the
       proofs instead, and the model is checked at all 16 caps.
     - sign-off equiv of the final netlist against the patched RTL's
       netlist; own proof of that netlist against the patched RTL; model
       check cqi_cap
   * - 22. Reports alone do not show a missing read-back gate or a missed ID
       edit.
     - medium
     - Directed register tests: each bit of CONFIG [31:16] written alone
       and read back, a refused write while BUSY, presetn clearing the
       field, and ID with its revision.
     - ``cap_config``
   * - 23. The new registers lengthen four scan chains, so a test program of
       1.2 no longer fits, though the interface says ports are unchanged.
     - medium
     - The interface's changes from 1.2 say that the chains grow and the
       test program must be made again; the ECO stage rewrites the chain
       description, and the spare check reports the spares left.
     - own scan shift on the change's layout; floorplan and scan targets
   * - 24. The cap sits on the count of thresholds passed, whose paths to the
       wideband CQI register and the subband packing have only 88 to 133 ps
       of slack in the base; seven cells of compare and select there would
       miss the clock by about 300 ps.
     - medium
     - Measured on the base before the change was written. The comparison
       is split on the last count bit, the muxes sit beside the loads, and
       the 28 capture registers take their clock two spare buffers later
       (63 ps at SS), which what they drive can afford (over 300 ps of
       slack). Their scan stretch is reordered so that one link enters it,
       and that link has hold buffers (run record Functional ECO of
       release 1.3).
     - sign-off timing of the change; own skew check
   * - 25. The leaf rule would allow a leaf behind a clock gate, on which a
       new core register would miss START while the gate is off.
     - low
     - New registers join leaves of the ungated ``clk`` and ``pclk`` trees
       only, never a port register's leaf or a net that the timing ECO
       split.
     - sign-off equiv (clocks and edges of every register)
   * - 26. The register table listed ID and CONFIG twice at one address with
       one row unlabelled.
     - low
     - The rows are labelled "release 1.2" and "from release 1.3".
     - none (document)
