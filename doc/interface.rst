Catamaran-CQI interface
=======================

The block has two clocks, two resets, a channel sample input stream, a report
output stream, an APB slave and the scan ports. This document gives what is
seen at each port and register, fully enough to verify from. Numbers that
the bench needs are given here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, period 625 ps to 678 ps (1.6 GHz at SS from release 2.0, 1.475 GHz before); a slower
       clock leaves a 30 ns ``rst_n`` too few cycles
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_chan_tdata``
     - in
     - 64
     - clk
     - channel sample beat
   * - ``s_chan_tvalid``, ``s_chan_tready``
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``s_chan_tuser``
     - in
     - 1
     - clk
     - first beat of a report
   * - ``s_chan_tlast``
     - in
     - 1
     - clk
     - last beat of a report
   * - ``m_rpt_tdata``
     - out
     - 32
     - clk
     - report word
   * - ``m_rpt_tvalid``, ``m_rpt_tready``
     - out, in
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``m_rpt_tlast``
     - out
     - 1
     - clk
     - marks the status word that ends a report
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, word aligned
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - pclk
     - APB completion and error
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk, pclk
     - 1 shifts the scan chains and forces every clock gate on
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25, 25
     - clk (0 to 23), pclk (24)
     - scan chain ends; the chains are stitched in the layout

Every output leaves a register. Every input except ``m_rpt_tready`` is
registered at its pin. ``m_rpt_tready`` enables the report output register in
the same cycle, and ``s_chan_tvalid``, ``s_chan_tuser`` and ``s_chan_tlast`` also reach the
``s_chan_tready`` register through a few gates, so that a beat that ends the
report with a framing error clears ``s_chan_tready`` for the next cycle.
In functional operation ``test_mode`` and ``scan_en`` are 0.

Channel samples
---------------

A sample is four beats, one per receive antenna r = 0..3, and a report holds
``4 NRB NHYP`` beats, hypothesis-major and RB ascending.

.. list-table::
   :header-rows: 1

   * - Bits of beat r
     - Field
   * - [11:0], [23:12]
     - h[r][0] I, Q (12-bit signed, layer 0)
   * - [35:24], [47:36]
     - h[r][1] I, Q (12-bit signed, layer 1)
   * - [63:48]
     - beat 0: noise variance N (unsigned; the noise power per complex
       resource element is 16 N LSB^2). Beats 1 to 3: ignored.

``s_chan_tuser`` is 1 on the first beat of a report and 0 elsewhere.
``s_chan_tlast`` is 1 on its last beat and 0 elsewhere.

``s_chan_tready`` is low while no report runs. After START it is high, and
beats are accepted and dropped until a beat with ``s_chan_tuser``, which is the
report's first beat (dropping sets the status flag DROP). Inside the report a
framing error is a beat with ``s_chan_tuser`` after the first, a beat with
``s_chan_tlast`` before the last, or a last beat without ``s_chan_tlast``. It
ends the report: the beat is dropped, ``s_chan_tready`` falls, results not yet
in the report FIFO are discarded, the words already there are sent, and the
status word follows with flag FRAME. ``s_chan_tready`` also falls after the
report's last beat and stays low until the next START. ``s_chan_tready`` may
fall between any two beats: the four-beat FIFO frees one entry at a time once
the first sample is in, so inside a report it is high for one cycle in four
while a sample is being taken, and one cycle in five over a report (four
beats in the 20 cycles of a sample). The first sample after START is taken on
four consecutive cycles only because the FIFO is empty then.

Report stream
-------------

For each hypothesis h (0 to NHYP-1), the block sends its subband words as the
subbands complete and then its wideband word. After the last hypothesis it
sends the status word with ``m_rpt_tlast``. A hypothesis of NRB RBs has
``NSB = ceil(NRB / SB)`` subbands and ``ceil(NSB / 6)`` subband words.

.. list-table::
   :header-rows: 1

   * - Word
     - [31:28]
     - [27:24]
     - [23:0]
   * - subband word w
     - 0x2
     - h
     - CQI of subband 6w + j in bits [4j+3:4j], j = 0..5; 0 past the last
       subband
   * - wideband word
     - 0x1
     - h
     - [23:20] wideband CQI, [19:16] 0, [15:0] wideband MI (UQ0.16)
   * - status word
     - 0xF
     - hypotheses completed: the wideband words in the packet
     - [2] DROP, [1] ABORT, [0] FRAME, other bits 0

From release 1.3 each CQI in the subband and wideband words is the mapped CQI
capped by CQI_CAP (see Registers).

After every core reset, the first word sent is a status word with ABORT and
``m_rpt_tlast`` (0xF0000002), so that a receiver can end a packet that the
reset cut short. A receiver discards any packet ended by a status word with
ABORT or FRAME set.

``m_rpt_tvalid`` never falls before its word is accepted, and ``m_rpt_tdata``
holds while it waits. The report FIFO holds 16 words. While it has fewer than
eight free words, draw issue stops at the next draw boundary and draws in
flight complete, so back-pressure of any length loses and repeats no word.

Registers
---------

Every access takes one wait state: ``apb_pready`` rises in the second cycle
of the access phase. Only an accepted START or TBL_CMD waits for the core. A
refused one, and a write that does nothing, takes one wait state. An accepted
START or TBL_CMD is non-posted and holds ``apb_pready`` low until the core
acknowledges, or until the core has been seen in reset without an
acknowledge, which ends the access with ``apb_pslverr``. A refused access
changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID, release 1.2
     - RO
     - 0x43510001
     - identification: [31:16] 0x4351, [15:0] revision (1)
   * - 0x000
     - ID, from release 1.3
     - RO
     - 0x43510002
     - identification: [31:16] 0x4351, [15:0] revision (2)
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] START (write 1). A START is refused while BUSY, while the core is
       in reset, or when CONFIG holds NRB outside 1 to 273. A write with bit 0
       clear does nothing, also while BUSY. CTRL and TBL_CMD read as 0.
   * - 0x008
     - STATUS
     - RO
     - 0x2
     - [0] BUSY (a report runs or its result is not yet held), [1] CORE_RESET
   * - 0x00C
     - CONFIG, release 1.2
     - RW
     - 0
     - [8:0] NRB, [11:9] NHYP - 1, [13:12] SB code (4, 8, 16, 32 RBs),
       [15:14] MOD code. Refused while BUSY.
   * - 0x00C
     - CONFIG, from release 1.3
     - RW
     - 0
     - as above, and [19:16] CQI_CAP. Refused while BUSY.
   * - 0x010
     - SEED
     - RW
     - 0
     - LFSR seed (0 is loaded as 1). Refused while BUSY.
   * - 0x040 + 4k
     - THR[k], k = 0..14
     - RW
     - 0
     - [15:0] MI threshold of CQI k + 1 (UQ0.16). Refused while BUSY.
   * - 0x100
     - TBL_ADDR
     - RW
     - 0
     - [7:0] word address, [8] table: 0 MI table, 1 noise table
   * - 0x104
     - TBL_DATA0
     - RW
     - 0
     - word bits [31:0]
   * - 0x108
     - TBL_DATA1
     - RW
     - 0
     - noise word bits [63:32]
   * - 0x10C
     - TBL_CMD
     - WO
     - 0
     - [1:0]: 1 writes TBL_DATA to the table at TBL_ADDR (the MI table into
       all four copies), 2 reads it into TBL_DATA0 and TBL_DATA1 (an MI word
       reads TBL_DATA1 as 0), 0 does nothing, 3 is refused. Bits [31:2] are
       ignored. A read or write is refused while BUSY or while the core is in
       reset.
   * - 0x200
     - RPT_STATUS
     - RO
     - 0
     - the last report's status word
   * - 0x204
     - PERF_WINDOW
     - RO
     - 0
     - cycles of ``clk`` from the first to the last draw issued, over the
       last report, from its START
   * - 0x208
     - PERF_DRAWS
     - RO
     - 0
     - draws issued over the last report, from its START. After a framing
       error, draws in flight are discarded; PERF_DRAWS counts every draw
       issued
   * - 0x20C
     - LANES
     - RO
     - L
     - number of lanes
   * - 0x210 + 4k
     - PERF_RETIRE[k], k = 0..7
     - RO
     - 0
     - candidates retired by lane k over the last report, from its START
       (0 for k >= L); after a framing error, the candidates that lane k
       retired

Bits that a register does not list read as 0, and writes to them are
ignored.

CQI_CAP (from release 1.3) is taken by the core at START with the other
CONFIG fields and holds for that report. With CQI_CAP = 0 every CQI is
reported as mapped. With CQI_CAP = k (1 to 15) every subband CQI and the
wideband CQI of the report are min(mapped CQI, k). The cap changes neither
the wideband MI field nor the status word, nor the number, order and timing
of the words.

A write to a read-only register, and any access to an address not listed,
ends with ``apb_pslverr`` and reads 0. Registers 0x200 to 0x22C are copies
that the core hands over when a report ends; BUSY falls only once they are
held, and a read while BUSY is high returns the previous report's values.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-stage synchronizers. Both clocks must run while either reset is low.
``pclk`` may stop while no APB access is in progress: a running report
completes on the stream, and BUSY and the copies follow once ``pclk`` runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 30 ns (three ``pclk`` periods)
     - Aborts any report and any table access in flight, and returns every
       core unit to idle. ``s_chan_tready`` and ``m_rpt_tvalid`` fall at once
       and stay low until the reset has ended. The APB side sees CORE_RESET
       and refuses a new START or TBL_CMD. A waiting one ends with
       ``apb_pslverr`` if the core had not acknowledged it before the reset
       (section Where requests meet), and without error if it had: a START's report is then aborted, and a table
       access done. The tables keep their contents, and a table write in
       flight is either done whole or not at all. After the reset the core acts on a request only once
       it has seen it low, and the first report word is the ABORT status word.
       The core's copies of the CONFIG fields (CQI_CAP included) are cleared,
       and the next START takes them again from CONFIG, which the core
       reset leaves as it is.
       Incoming beats are dropped up to the next ``s_chan_tuser`` after START.
       A core reset after a report's status word has been sent leaves the
       copies of that report or of the one before it, each whole.
   * - ``presetn``
     - 30 ns (three ``pclk`` periods)
     - Returns every register to its reset value (CQI_CAP included) and ``apb_pready`` stays low
       until the reset has ended. A STATUS read answered within five ``pclk``
       periods after ``presetn`` rises (six where a synchronizer resolves
       late) returns 0x2, whatever the core does; a later one shows the core.
       START and TBL_CMD are refused in that time, and CONFIG, SEED and THR
       writes are taken. A running report continues to its end with
       the configuration that it captured, and its copies are held when it
       ends. A table write not yet acknowledged is dropped.

Changes from release 1.2
------------------------

Release 1.3 adds one field and a revision, and changes nothing else at the
ports or registers:

- CONFIG bits [19:16] hold CQI_CAP, which caps the reported CQI. Before 1.3
  these bits read as 0 and ignored writes, and in 1.3 a CONFIG write with
  them at 0 acts as in 1.2.
- ID reads 0x43510002. Its low half is the revision, 2 from release 1.3.
- Ports, port timing, throughput, reset behaviour and every other register
  are as in release 1.2.
- The scan chains of the new registers are longer: the ``pclk`` chain
  (24) by four flops and four of the ``clk`` chains by one each, so a test
  program of release 1.2 must be generated again from the chain description
  of release 1.3.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CONFIG, SEED, THR, START or TBL_CMD write while BUSY
     - refused (``apb_pslverr``); the report is unaffected, and a running
       report keeps the CQI_CAP that its START took
   * - CONFIG write, then ``presetn`` alone, then START
     - CONFIG, CQI_CAP included, reads 0 after the reset, so START is refused
       (NRB 0) until CONFIG is written again
   * - CONFIG write, then ``rst_n`` alone, then START
     - CONFIG keeps its value, and the report after START is capped by the
       CQI_CAP written before the reset
   * - Read of 0x200 to 0x22C while BUSY
     - the previous report's values
   * - Core reset during a START or TBL_CMD access
     - decided at the ``clk`` edge at which the core acknowledges: for START
       the edge at which it takes the access, for TBL_CMD three ``clk``
       cycles later, when the access is done. That edge lies 3 to 5 ``pclk``
       periods before the edge at which ``apb_pready`` is sampled high (3 to
       4 where no synchronizer resolves late; the testbench, which has no
       metastability, reads up to 3.81 for START and 3.66 for TBL_CMD). A
       reset that begins before that edge ends the access with
       ``apb_pslverr``: no report starts, no beat is taken, and a table write
       is done whole or not at all. A reset that begins after it ends the
       access without error: the report is aborted (its packet is cut by the
       ABORT word) and a table access is done whole.
   * - APB reset during a report
     - the report completes; the registers reset, and the copies are held at
       report end
   * - ``presetn`` during the hand-over of a report's copies
     - they read 0 or that report's values
   * - Report back-pressure at a hypothesis or subband boundary
     - words queue in order; no word is lost or repeated
   * - Framing error while the report FIFO is full
     - the queued words are sent, then the FRAME status word
   * - Beats after a framing error or after the last beat
     - not accepted (``s_chan_tready`` low) until the next START
