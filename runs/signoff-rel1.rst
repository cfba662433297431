Sign-off of release 1.0
=======================

Release 1.0 is commit ``153c8cd``, built and judged from a clean checkout by
``make signoff RECORD=1`` (build rel1). The build took 8 minutes, the whole
sign-off run 18 minutes, and the own checks on the final layout the rest, 38
minutes in all. The final DEF is byte for byte that of int20, and the
synthesized netlist that of int13, so the flow repeats exactly at four
threads.

Sign-off
--------

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   SIGNOFF PASS cqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - int11 (so_int11b)
     - rel1
   * - setup at SS, func
     - -26.4 ps, 168 endpoints
     - +1.9 ps, lane 1 minima (``minimum_q[87]`` to ``[91]``)
   * - setup at FF / TT, func
     - +151 / +114 ps
     - +155.7 / +116.9 ps
   * - hold at FF / SS, func
     - +6.9 / +24.4 ps
     - +8.0 / +12.1 ps
   * - port register skew of ``clk`` at SS (limit 33.9 ps)
     - passed (figure not kept)
     - 19.1 ps
   * - clock slew at the registers
     - 27 ps
     - 44.0 ps (limit 60)
   * - static drop, VDD / VSS
     - 1.87 / 1.84%
     - 1.54 / 1.50%
   * - workload power
     - 66.9 mW
     - 67.2 mW (SRAMs 43.6 mW, an estimate)
   * - synthesized / placed cells
     - 77,411 / 87,435
     - 78,595 / 88,433
   * - SLVT share
     - 13.1%
     - 5.9%
   * - wirelength
     - 746,490 um
     - 699,516 um
   * - DRC violations (windows sampled by sign-off)
     - 0
     - 0
   * - mutants caught, design / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - draw excess, workload, RTL and final netlist
     - -0.029%
     - -0.029% on both

Own checks
----------

::

   build                  PASS  4 of 4 views written
   signoff                PASS  SIGNOFF PASS
   scan_shift             PASS  SCAN PASS: 25 chains, 15812 flops, 735 cycles at 200 MHz
   four_state             PASS  6 of 6 runs pass (RTL, synthesized and final netlists)
   equiv                  PASS  layout netlist: pass (Verdict: EQUIVALENT)
   skew_SS                PASS  largest spread 16.2 ps (limit 30.0)
   skew_FF                PASS  largest spread 14.1 ps (limit 30.0)
   slvt_share             PASS  SLVT share 5.89 % (limit 25 %)
   l_utilization          PASS  utilization over the L 66.3 %
   floorplan              PASS  side 216.00 um, notch 118.26 um, 9 memories, 242 pins, 25 chains of 572 to 635 flops
   views_lef              PASS  LEF PASS: 6 checks
   views_liberty_SS       PASS  LIBERTY PASS: 939 arcs at SS within 1 ps or 1%, largest difference 1.01 ps
   views_liberty_FF       PASS  LIBERTY PASS: 939 arcs at FF within 1 ps or 1%, largest difference 0.56 ps
   signoff: 13 of 13 checks pass, 0 fail

Release bars
------------

``signoff run signoff/cqi_engine.toml --release -D build=build/signoff`` then
ran once on the same build, in the same checkout, after ``make signoff``. It
took 56 minutes beside other work and compared the recorded figures as well::

   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What closed setup
-----------------

- Synthesis had built every path to a looser aim, since the core clock was
  out of its reach by 105 ps on a few paths. Two RTL changes and the port
  budgets against a virtual clock brought the miss to 4 ps, and the QR
  dividers, the worst paths of int11, came out with slack.
- The QR unit moved to the inner corner, which freed the memory channel.
- Estimates from the extraction rules took the gap between the tree's and
  the routed slack from 44 to 6 ps.
- The repair inside detailed routing now aims 5 ps past zero: on int19 the
  flow read +0.2 ps and sign-off -0.7 ps at one lane-1 minimum endpoint, and
  on rel1 the flow reads +5.4 ps and sign-off +1.9 ps.
- Port buffers on the scan outputs in the ECO stage, and chain ends chosen
  after the tree, cleared the electrical and port-skew failures of int13.

.. image:: pictures/final_rel1.png
   :width: 400

.. image:: pictures/congestion_rel1.png
   :width: 250

Not covered here: sign-off's DRC runs the deck on a sample of windows
(it says so in its notes), and its LVS traces metal to the cells' pins only,
since the kit has no LVS deck. The SRAMs have no layout, so the GDS holds
them as empty cells. Setup at SS keeps 1.9 ps of margin, with the lane
minima, which set the frequency, as the worst paths.
