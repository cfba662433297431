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

Release 2.0: speed grade
------------------------

The speed grade of release 2.0 (``clk`` at 625 ps at SS, section Speed grade
of release 2.0 above) was reviewed against the requirements, the interface
specification and the rest of this specification, with its constraints,
sign-off goals, the threshold voltage recovery and the 7 ps budget of the
leaf recovery. We worked the stage budget, the ports, the crossings and
resets, the memories, the clock and power bars and the minima loops through
concrete cases. Layout figures are from t625a, the first full layout at
625 ps (its stage reports, its leaf recovery log and its sign-off timing and
power), and from OpenSTA reads of t625a's final layout with the sign-off's
parasitics and with the flow's, one corner a session, with the constraints
sourced as sign-off sources them. The rows give what it found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27. At 625 ps the report handshake sets the period, not a lane. In
       t625a's sign-off timing, ``m_rpt_tready`` to
       ``u_mi.u_fifo.out_valid`` is the worst setup path at SS, TT and FF
       (+21.0 ps at SS) and 44 of the port's endpoints are under 80 ps,
       where the plan's table expects three at about +49 ps at 678 ps. Of
       the 265 ps that the port has inside the block (625 - 340 - 20), the
       clock takes 35.6 ps, because the budget counts from the late
       arrival at the register nearest the mean insertion (235.7 ps) and
       the port register captures early (200.1 ps) with no reconvergence
       credit. The stage
       budget allows 12 ps for this. Setup takes 22.3 ps, and of the
       186.1 ps path 49.7 ps are hold buffers: ``hold10144`` (24.6 ps) on
       the port's net ahead of the worst paths, and ``hold7953`` (25.1 ps)
       at ``out_valid``. FF hold on the paths through ``hold10144`` is
       +28.0 ps or more.
     - medium
     - The stage budget has a row for ``m_rpt_tready``: 265 ps, of which
       36 ps of clock, 22 ps of setup and 207 ps of path. Taking hold
       buffers out of the fanout of ``m_rpt_tready`` where FF hold keeps
       the 10 ps aim without them (``hold10144`` alone would leave about
       +15.7 ps of FF hold and give about 24 ps at SS) was not done in
       release 2.0: the threshold voltage recovery spends every class's
       slack down to the same 14 ps aim, so the gain would go into fewer
       SLVT cells, not into the block's margin. It stays open for the next
       base release.
     - sign-off setup at SS, TT and FF and hold at FF on the
       ``m_rpt_tready`` paths
   * - 28. The port budgets count from the mean insertion of all registers
       of ``clk``. The leaf recovery raises that mean and leaves the port
       registers' leaves as they are, so every input port path loses about
       the added insertion at sign-off. No flow stage after the ECO shows
       it: the leaf recovery picks its reference register before its swaps,
       and the final stage report times with the ECO's written constraints.
       On t625a (3.5 ps of budget) the mean rose from 215.1 to 218.2 ps at
       SS with the flow's parasitics, and the final report gives
       ``m_rpt_tready`` to ``out_valid`` +26.3 ps where sign-off gives
       +21.0 ps. At 7 ps the mean moves about twice as far, on the class of
       row 27.
     - medium
     - The threshold voltage recovery, which follows the leaf recovery,
       sources the constraints afresh, so it holds the input ports to its
       14 ps aim against the raised mean. In rel20 the flow reads +14.0 ps
       and sign-off +12.5 ps at SS. A final stage report that sources the
       mode's constraints instead of the ECO's copy was not made in release
       2.0 and stays open.
     - sign-off setup at SS on the input ports, against the final stage
       report
   * - 29. The table puts the lane snapshot with the minima loop, as the
       same compare and select. ``snapshot_q`` takes the difference of two
       registered minima, chosen by the transmitted bit, one cycle after
       the last candidate. On t625a its worst path runs from
       ``minimum_q[1]`` through 16 cells of subtract and select to
       ``snapshot_q[13]``, and this was the flow's worst path (+23.9 ps in
       the final stage report, +44.1 ps with sign-off's parasitics). The
       fix planned for the class, the metric's fanout buffered and the
       loop's select sized, touches none of it.
     - low
     - The table lists the snapshot as an adder class whose fix is Vt and
       size on the subtract.
     - none (document); sign-off setup of the snapshot class
   * - 30. The memories' clock pins are to lead their launching registers
       at FF (row 12 asks for at least 35 ps). t625a's final stage report
       gives 31.0 ps at the noise table, 15.7 to 19.3 ps at the MI tables,
       12.1 and 5.3 ps at R-buffer bank 0, and -8.2 and -1.2 ps at bank 1
       (``u_rbuf.u_sram1_a`` and ``u_sram1_b``), whose clocks arrive after
       their address registers' clocks. Bank 1's 50 ps input hold rests on
       58 hold buffers in series with its input pins, and it is the
       tightest macro hold at sign-off (+8.1 ps at ``u_sram1_b``
       ``addr_in[2]``).
     - low
     - The specification gives each memory's lead as t625a's final stage
       report measures it and says that bank 1 relies on hold cells. A
       check that fails where a memory's clock arrives after its launching
       registers' clocks at FF, and moving bank 1's tap up the tree until it
       passes, were not done in release 2.0: they change the clock tree,
       and sign-off's hold at the macro pins passes (+8.1 ps at
       ``u_sram1_b`` on t625a). They stay open. No macro path is under 80 ps
       of setup at SS, so a larger lead would cost nothing there.
     - FF hold at sign-off on the macro pins; the memory clock lines of the
       final stage report
   * - 31. The bounds table gives the shortest ``rst_n`` pulse at 678 ps as
       44 ``clk`` cycles, which is 29.8 ns and short of the three ``pclk``
       periods (30 ns) that the same row names. The top may still clock the
       block at 678 ps.
     - low
     - 45 cycles (30.5 ns) at 678 ps. The 48 cycles at 625 ps are exact.
     - none (document); the testbench holds each reset for 30.0 ns
   * - 32. At 625 ps the testbench's half period is 312.5 ps, which its
       1 ps precision makes 313 ps, so the workload runs ``clk`` at 626 ps
       (sign-off's power check says so on t625a). The power that the
       72.6 mW bar judges is then low by 0.16% of its clock-scaled part,
       0.10 mW.
     - low
     - None in the locked testbench. The run record gives the workload
       power scaled to 625 ps as well (70.86 mW on t625a against the
       measured 70.76 mW), which keeps 1.7 mW under the bar. Release
       2.0.1: the testbench's time step is 100 fs, so the workload runs
       ``clk`` at exactly 625 ps (run record Testbench of release 2.0.1).
     - sign-off power; the run record of the power run
   * - 33. The interface specification still gives ``clk`` as 1.475 GHz
       (678 ps), and the integration notes count the port budgets from the
       mean clock arrival at the port registers, while the constraints and
       sign-off count from the mean at every register of ``clk``. On t625a
       at SS these are 216.65 ps (113 channel and report port registers)
       and 219.07 ps, and the leaf recovery widens the gap by what it adds.
     - low
     - The interface gives ``clk`` as up to 1.6 GHz (625 ps) at SS. The
       integration notes count the budgets from the mean arrival at every
       ``clk`` register, as the constraints do, and quote the limits of
       release 2.0.
     - none (document)

Checked and found sound:

- The stage budget's arithmetic (438 to 493 ps of logic at 625 ps, 417 to
  470 ps without the derate) and its 53 ps loss against 678 ps.
- The minima loops of requirement 3. Each minimum is one compare against
  its own register and one select, in one cycle, and the constraints hold
  no multicycle path. On t625a the worst ``minimum_q`` endpoint keeps
  +41.2 ps at SS at sign-off.
- The other ports. The channel inputs are registered at their pins
  (+127 ps with the flow's parasitics), ``m_rpt_tvalid`` keeps +79.6 ps at
  SS at sign-off, and no scan port path is under 80 ps in func. The
  135.6 ps that the constraints keep for the core scan ports meets the
  configuration's scan entry.
- The crossings at 625 ps. The worst, ``u_apb.request_command[1]`` to
  ``u_ctrl.table_read``, takes 438.8 of its 601.7 ps.
- The resets. ``rst_n`` reaches its synchronizer with +609 ps of recovery
  slack, and the testbench holds each reset for 30.0 ns, the interface's
  minimum and 48 cycles at 625 ps.
- The memory paths with their 10% derate. Read data leaves a macro 239.8 ps
  after its clock at SS, and no setup endpoint at or from a macro is under
  80 ps. The macros' minimum period keeps 468 ps.
- The power bar: 58.22 x 678/625 + 1.33 + 6.70 = 71.19 mW, and 72.6 mW with
  2%. t625a takes 70.76 mW (55.94 internal, 6.72 switching, 1.40 leakage and
  6.70 fixed).
- The clock bar: 3.611 x 678/625 = 3.917 mW. The 3.611 mW is the limit of
  releases 1.1 to 1.3 (20% under release 1.0's 4.514 mW), not a measured
  figure. t625a's clock network takes 3.871 mW.
- The leaf budget against insertion and port register skew. t625a used
  3.5 ps and reached 234.7 ps, so 7 ps gives about 238.2 ps against 250 ps.
  Its port registers lie within 14.3 ps of the mean at SS at sign-off, so
  the further 3.5 ps leaves about 17.8 ps against 30 ps (own check) and
  31.25 ps (sign-off).
- The threshold voltage recovery against sign-off's extraction and hold at
  FF. At SS, sign-off's parasitics read setup at most 1.7 ps worse than the
  flow's at any of t625a's 2,516 endpoints under 80 ps (4.4 ps better on
  average), well inside the 14 ps guard. An LVT twin only slows the data
  path, and the stage leaves every cell on a clock net alone (all 926 clock
  nets of t625a are marked as clock nets). FF hold reads up to 7.8 ps worse
  at sign-off, but never more than 4.2 ps worse where the flow reads under
  20 ps. The 1,383 register endpoints under 80 ps that read more than
  2 ps worse keep at least 9.97 ps at sign-off, more than one leaf swap
  takes (at most 11.7 ps at SS in t625a's leaf recovery, about 7.7 ps at
  FF, where insertion is 0.66 of that at SS).

Release 2.1: three mends
------------------------

The three mends of release 2.1 (number formats at high SNR, the beat after a
framing error, and START and TBL_CMD under a core reset) were reviewed
against the requirements, the specification, the interface specification and
the RTL. We derived each bound of the new formats and searched the model for
inputs that break them, worked the input unit and the crossings through
concrete cases cycle by cycle, and ran the crossings in a scratch testbench
of ``cqi_apb`` and ``cqi_ctrl`` with both reset synchronizers, sweeping the
start of a ``rst_n`` pulse in 20 ps steps over 60 ns around a START, at
625 ps and 678 ps and four ``clk`` phases, with each synchronizer's first
stage either resolving normally or late (a change within 250 ps of a
``pclk`` edge is taken one cycle later). The rows give what it found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34. A START that the APB side fails can still start its report. At
       678 ps with ``rst_n`` low for 30.0 ns, falling 0.6 ns before the
       ``pclk`` edge ahead of the START's setup phase (t = 0): the core
       enters reset at the ``clk`` edge at 0.62 ns, which that ``pclk``
       edge misses, so the access is taken at 10.6 ns with CORE_RESET
       still clear. The APB side sees the reset at 20.6 ns and at 30.6 ns
       both raises the request and notes the reset. The core leaves reset
       at 31.1 ns, sees the request low and then high, and takes the START
       at 32.5 ns (``rpt_start``, acknowledge). The access ends at 40.6 ns
       with ``apb_pslverr``, since no acknowledge has crossed yet, and the
       report runs. This is the fault that release 2.1 meant to mend, and
       the interface's rule that a reset before the deciding edge means no
       report is broken. The sweep finds it in 8 to 11 of 3,000 reset
       phases at 678 ps and 1 at 625 ps with no late resolution, and in up
       to 29 with the core-reset or request synchronizer resolving late. It
       needs a reset shorter than about 31 ns (none at 31, 33, 36 or 40 ns),
       so the 30.048 ns pulses of ``reset_sweep`` in 0.5 ns steps at 625 ps
       pass it by.
     - high
     - Proposed: the APB side raises the request only while it sees no
       core reset and has noted none, and fails a waiting access that has
       not raised its request once a reset is seen. A request raised before
       the reset is then seen reaches the core inside the 30 ns reset, so
       the core's rule of acting only after seeing the request low holds it
       off.
     - ``reset_sweep``, grid of 30.048 ns resets at 678 ps around the
       ``pclk`` edge that drives the START's setup phase
   * - 35. MI still falls as SNR rises on correlated channels that are not
       rank one, where the specification names only exactly parallel
       columns. On a 256QAM channel with |cos| 0.999 between the columns
       (cells ``[(1384, -45), (-1312, 391)], [(-383, 1058), (34, -1206)],
       [(-151, -1669), (721, 1507)], [(630, 1900), (-1204, -1559)]``,
       16 draws), the model gives -0.093 at N = 65535 and -0.285 at
       N = 16384, where exhaustive max-log on the channel as given gives
       0.044 and 0.060, and 0.514 at N = 256 (below the noise floor's
       reach) against 0.590. Over six such channels the largest fall is
       0.367 at 256QAM and 0.262 at 64QAM; at |cos| 0.990 it is 0.051 at
       256QAM (limit of ``mi_range`` 0.005), and none at 0.95. The floor
       and the 18-bit z are not the cause: no format binds, and the 16
       candidates of the lane miss the best pairs, as ``llr_exhaustive``
       already allows for at |rho| 0.95.
     - medium
     - Proposed: section Range of the estimate states the exception as
       strongly correlated columns (|cos| above about 0.99) with these
       figures, and ``mi_range`` adds such channels with their own limit.
       A wider candidate search is an architecture change and was not
       asked for.
     - model scratch run (6 channels a point, |cos| 1.0, 0.999, 0.99 and
       0.95, 64QAM and 256QAM)
   * - 36. The QR unit's range says |g| is at most 1.75 unless P or Q is 2
       or less. With h[0] = ((4, 0), (-3, -2)), the other antennas 0 and
       N = 9363, P = 6 and Q = 5, the model gives r11A = r11B = 2 and
       r12A = (-3, -2), so g = (-24576, -16384) and |g| = 1.803. The bound
       1.75 is the square of sqrt(7) / 2 and leaves out the rounding of
       r12A, which adds up to 0.5 per part over r11B = 2. Nothing
       saturates (the parts stay below 2.0, and |g.I| + |g.Q| + c is 2.5
       here), so z and the 7,840 bound on w are unaffected.
     - low
     - Proposed: the specification gives |g| below 1.81 for P and Q of 3
       or more.
     - none (document); model search over one-antenna channels with
       P and Q of 3 to 6
   * - 37. The interface's window says a core reset during TBL_CMD is
       decided at the ``clk`` edge at which the core takes the access. For
       a table access the acknowledge is set three ``clk`` edges after the
       core takes it (``table_step`` 2), and a reset in between ends the
       access with ``apb_pslverr`` although the core had taken it. The
       outcome is one that the interface allows (the write done whole or not
       at all), but the deciding edge is 1.9 to 2.0 ns later than stated.
     - low
     - Proposed: for TBL_CMD the deciding edge is the one at which the
       core acknowledges, three ``clk`` cycles after it takes the access.
     - none (document)
   * - 38. The interface says that inside a report ``s_chan_tready`` is
       high about one cycle in four. The Gram stage pops one beat every four
       cycles over the 16 cycles of a sample's products and then waits for
       stage 2, and the QR unit takes one sample per 24 cycles (the
       specification's throughput table), so over a long report four beats
       are taken per 24 cycles, one cycle in six. One in four holds only
       during the 16 cycles of a sample's products.
     - low
     - Proposed: "high for one cycle in four while a sample is being
       taken, and about one cycle in six over a report".
     - none (document); not measured in simulation

Dispositions in release 2.1. Rows 36, 37 and 38 are taken into the
specification and the interface specification as proposed. Row 35 is taken
into the specification's section Range of the estimate; ``mi_range`` was not
extended to correlated channels. Row 34 was found after the release run of
release 2.1 (rel21) and stays open: its mend changes the RTL and needs a
test at 30.0 ns pulses and a new layout, so it is left to the next release;
the interface specification names the fault in its row on a core reset
during START.

Dispositions in release 2.2. Row 34 is mended as proposed: ``cqi_apb``
raises the request only while it sees no core reset and has noted none, and
fails a waiting access at once when it sees a reset before raising the
request. The scratch sweep of the two units, run again on the mend (3,000
phases in 20 ps steps, 625 ps and 678 ps, resets of 30 to 45 ns, the
core-reset and request synchronizers resolving normally or late), found no
faulty phase in 40 sweeps, against 1 to 27 a sweep on release 2.1's
``cqi_apb``. The testbench's ``reset_sweep`` gains a grid of 111 resets of
30.048 ns at 678 ps in 20 ps steps from 2.0 ns before to 0.2 ns after the
``pclk`` edge that drives the START's setup phase: 19 of its points break the
rule with release 2.1's ``cqi_apb`` and none with the mend. Row 35:
``mi_range`` now also holds columns at |cos| 0.95 to no fall and to 0.04 of
exhaustive max-log; strongly correlated columns stay outside the range, as
the specification says.

Checked and found sound:

- The noise floor in the RTL. ``floor_a`` and ``floor_d`` are A[25:17] and
  D[25:17], at most 256 since A and D are at most 2^25, so the floor
  (at most 257) fits its 10 bits, and the larger of the floor and N is what
  the model takes; N = 0 becomes at least 1.
- The format arithmetic. P < 2^29 gives r11 and r22 at most 23170 and keeps
  every min() of P, Q, r11 and r22 open. r22 is at most r11B because
  sqrt_r is monotonic, so c is at most 1.0. k (M - 1) / 2^16 is at most
  1.1504 (256QAM), so r11' (M - 1) is at most 1777 x 15 = 26,655, and
  26,655 + 43,210 + 7,840 = 77,705 and 77,705 + 43,210 = 120,915 are below
  2^17 = 131,072. inv() saturates at r = 16 (div_r(2^20, 16) = 65536), and
  i11' and i22' are at most 65535 x 53405 / 2^16 = 53,404. Even with both
  parts of g saturated, |w| is at most 10,240, so z would still fit.
- An adversarial search of the model over 359,531 samples (parallel columns
  with a small first or second column and N at, below and above the floor,
  random channels of every scale with N of 0 to 65535, full-scale channels):
  largest r11 23170, r22 23169, r12 part 24,084 (magnitude 24,523), worst
  |z| 66,899 and |t| 104,339 with the worst symbols and deviates,
  |g.I| + |g.Q| + c 3.0 and a part of w 6,144. g saturated only with Q of 2
  or less. Every figure is inside the specification's bound except row 36.
- The RTL's widths against the model. z is the low 18 bits of modular sums
  (``z_a_new``, ``sum_b_partial`` plus ``rotated``), carried in 18 bits on
  the 336-bit draw bus and captured by the lane at offsets 0, 18, 36 and 54
  of each 160-bit ordering, and the centre product is 35 bits. These equal
  the model wherever |z| is below 2^17, which the bounds above give for every
  legal input.
- The locked case ``narrow`` is unchanged since release 2.0, and the model
  of release 2.1 reproduces its 17 words (its largest max(A, D) / N is 0.23
  of 2^17). ``order``, ``rotation``, ``weak`` and ``highsnr`` reproduce too.
- The beat after a framing error, worked cycle by cycle: an inner tuser, an
  early tlast, a missing tlast at the last beat, tuser with tlast on a
  first beat, one-sample reports (16 and 4 beats), beats back to back and
  with gaps, the FIFO full and empty, START with a beat offered, a drop
  before the first tuser, ``rpt_flush`` and a core reset in the middle.
  ``port_error`` is the error that the pin stage computes a cycle later for
  the same beat, since ``seeking_next``, ``running_next`` and
  ``remaining_q`` less the beat now written are the state that beat meets.
  It needs a beat taken at this edge, so it can cost at most one idle
  cycle and never holds a legal beat off for good. ``rpt_start`` never
  meets a beat, because ``s_chan_tready`` is low outside a report, and
  ``rpt_flush`` and ``rst_n`` clear the ready register.
- The acknowledge that outlives a core reset. An acknowledge raised before
  the reset crosses at most one ``pclk`` cycle after the reset does, so the
  one-cycle wait of ``reset_noted`` covers it, and BUSY stays clear after
  a START acknowledged once the reset was noted. From the deciding edge to
  the edge that samples ``apb_pready`` high takes 3 to 4 periods (the first
  synchronizer edge, two stages and the response register), and one more
  where the acknowledge synchronizer resolves late. Table reads and writes
  in the scratch sweep ended either with ``apb_pslverr`` or done, never
  without error and undone.
- Power-up with both resets low. ``acknowledge`` and the request
  synchronizer have no reset, but ``request`` clears at the first ``pclk``
  edge of ``presetn``, so both are 0 within 10 ns and three ``clk`` cycles,
  inside the 30 ns reset. After ``presetn`` alone, the core-reset
  synchronizer holds 1 through the second ``pclk`` edge after the release,
  so STATUS reads 0x2 and START and TBL_CMD are refused in that time.

Not checked: an RTL simulation of adversarial format inputs (the sample of
row 36, z and t at their worst), so the RTL's agreement with the model rests
on the widths above and the bench's own cases; a simulation of the input
unit beyond the cases worked by hand (the bench's framing sweep was not run
again); the timing of the new path from the channel ports to the
``s_chan_tready`` register; the four-state power-up run; ``presetn``
during the hand-over of a report's copies and the rule on the copies after
a core reset; the rank-one figures of section Range of the estimate; and
metastability other than a late first stage.

Release 2.3: a noise floor per column
-------------------------------------

Release 2.1's noise floor raised the one N of both columns, so a strong layer
also lowered the weaker layer's SNR (row 39). Release 2.3 gives each column
its own floor and takes r12 from the divisors of the scaled channel
(specification, QR unit). The change was reviewed against the
specification, the old and new model and the RTL. We checked the algebra
against a floating-point QR, searched the model for inputs that break the
bounds, compared ``cqi_qr`` alone with the model in a scratch simulation,
and probed the MI against N on correlated layers of unequal strength. The
rows give what it found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39. One floor for both columns holds the weaker layer at the
       stronger one's floor. Orthogonal layers of 1500 and 150 LSB
       (A = 4,500,000, D = 45,000) at N = 4 get N = 35, so the weaker
       layer's summed SNR falls from 28.5 to 19.1 dB, and the 256QAM MI
       reads 0.86 to 0.92 where exhaustive max-log gives 0.98 to 1.000.
       Over orthogonal and Rayleigh layers 20 and 30 dB apart the model is
       up to 0.32 below exhaustive max-log.
     - high
     - Each column has its own floor, NA or ND. r12A is divided by
       ND sqrt_r(A 2^12 / ND) and r12B by NA sqrt_r(D 2^12 / NA), with the
       radicand brought below 2^32 by a power of 4, which gives r12 of the
       channel with each column scaled by its own factor. Where
       NA = ND the results are those of release 2.2.
     - ``mi_range`` on orthogonal and Rayleigh layers 10, 20 and 30 dB
       apart (10 of its 24 new rows fail with release 2.2's floor, the
       model fault ``onefloor``); case ``unequal`` and the testbench's
       unequal-layer sweep (both fail on release 2.2's RTL)
   * - 40. The lane misses pairs on correlated layers of unequal strength
       well below |cos| 0.99, where the floors do not bind and the R words
       are release 2.2's. On h = ``[(134, -1476), (13, -60)],
       [(-2047, 1451), (-66, 35)], [(1658, 1231), (45, 18)],
       [(104, -1819), (4, -66)]`` (|cos| 0.971, 30 dB apart) at N = 300
       and 256QAM the weaker layer's MI is -0.780 where exhaustive max-log
       gives 0.200, and at |cos| 0.9 and 20 dB apart 0.295 against 0.432.
       Exhaustive max-log on the same draw words gives the higher figures,
       so the candidate search is the cause. The misses start well below
       |cos| 0.9: over 64 channels a point, the mean MI lies more than 0.02
       below exhaustive max-log from about |cos| 0.8 with layers 25 or
       30 dB apart and 0.85 at 20 dB (256QAM), and single channels from
       about |cos| 0.5 to 0.7 (the model's probe of correlated layers, run
       record Release 2.4).
     - medium
     - The specification's section Range of the estimate names such
       channels as outside the range, with the probe's bound. A candidate set
       that also covers the second layer when r22 is small is an
       architecture change and was not asked for.
     - none (document); model probes
   * - 41. With each column scaled alone, correlated layers come closer
       than they are. On h = ``[(-334, 161), (-46, -38)],
       [(-505, -1307), (143, -63)], [(1745, 208), (42, 185)],
       [(2047, 44), (61, 161)]`` (|cos| 0.980, layer 1 20 dB weaker,
       NA = 72) at 256QAM, 256 draws, the MI is 0.946 at N = 10 and 0.929
       at N = 7, a fall of 0.017, and 0.070 below exhaustive max-log on the
       channel as given at N = 7. Exhaustive max-log on the scaled channel
       falls alike (0.013 to 0.015 at |cos| 0.97, 0.023 at 0.98, 0.06 at
       0.99, 0.002 at 0.95), and the lane agrees with it on the same draws.
       Release 2.2 gives a flat 0.656 there.
     - medium
     - The specification's section Range of the estimate states the fall
       with these figures. Keeping more of the gap between the layers
       lowers the weaker layer's SNR again, which is the defect of row 39,
       so no bound on the gap was taken.
     - none (document); model probes
   * - 42. The Draw generator section says |g.I| + |g.Q| + c is below
       3.83. With h = ``[(2, 0), (-1, -1)], [(0, 1), (0, -1)],
       [(-1, 0), (1, 1)], [(0, -1), (-1, 1)]`` and N = 9572, P = Q = 2, both
       parts of g saturate at 32767 with c = 0, so the sum is 4.0 and a
       part of w can reach 8,192. The R values are at most 2 there, so
       |z| stays far inside its bound.
     - low
     - The specification gives the 3.83 bound for P and Q above 2 and
       names this case.
     - none (document)

Dispositions in release 2.3. Row 39 is mended as proposed. Rows 40 and 41
are stated in the specification's section Range of the estimate, and row 42
in its section Draw generator. Row 38's rate is corrected: a scratch
simulation of ``cqi_qr`` alone gives a steady interval of 20 cycles a
sample on release 2.2's RTL and on 2.3's, so four beats are taken in 20
cycles, one cycle in five. Row 37's deciding edge is now named in the
``rst_n`` row of the interface specification and in the integration notes.

Checked and found sound:

- The algebra. The new formulas are the QR of the channel with column 0
  scaled by sqrt(N / NA) and column 1 by sqrt(N / ND) in both orderings,
  and |g|^2 + c^2 = (|r12A|^2 + r22A^2) / r11B^2 stays 1, so G is still
  unitary. Against a floating-point QR on samples with r11 of 256 or more,
  r11 is within 0.50 LSB. In 125,340 samples with NA = ND the new model
  gives the R words of release 2.2's model bit for bit.
- The bounds, over 320,000 adversarial samples (97,230 with NA > ND,
  97,430 with NA < ND, 141,196 with both floors binding, 12,054 where the
  min() in dA or dB binds): largest P and Q 536,870,895, r11 and r22
  23,170, |r12| 24,606, UA and UB 4,294,967,163, jA and jB 3, c 1.0, |g|
  1.50 with P and Q above 2, worst |z| 67,201 and |t| 104,866, r' (M - 1)
  26,655 and the cross term 40,035. Each is inside the specification's
  bound.
- The RTL's widths. The floors fit their 10 bits (at most 257). The cross
  shifts' tests, floor(A / 2^(20 + 2j)) < ND, equal the model's in 300,000
  random and threshold cases. ND times the root fits 32 bits, and the
  shifted divisor stays below 2^24 where j > 0. The RTL takes r12 = 0 from
  r11 = 0 where the specification takes it from a zero divisor; the two
  agree in 42 million combinations, because NA and ND differ only where
  both are at most 257, below 4096 A.
- ``cqi_qr`` alone against the model in the simulator: 16,000 samples in
  four sets, with random gaps on the input and random backpressure, every
  value of jA and jB, NA > ND, NA < ND and both floors binding. No word
  differs, and the harness fails on one flipped expected bit.

Not checked: a closed-form worst case of |r12| over realizable channels
(the search stands in); the MI on correlated layers of unequal strength
beyond the probes of rows 40 and 41; and the STATUS read after
``presetn`` in simulation (the interface's five and six periods follow from
the RTL's two-stage reset and status synchronizers and its registered read
data).
