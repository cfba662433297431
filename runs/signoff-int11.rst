Whole sign-off of int11
=======================

The routed and finished layout of int11 (`routing`) was judged by the whole
sign-off, ``signoff run signoff/cqi_engine.toml -D build=build/int11 -j 8``,
in both modes at SS, TT and FF. It took 27 minutes.

First run
---------

::

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 2898 crossings with no [[crossing]] entry
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.026415 ns (at least 0), u_qr.u_divide_c.work_q[15]$_DFFE_PP_/QN
              to u_qr.u_divide_c.rest_q[5]$_DFFE_PP_/D; 168 of 32135 endpoints miss, by 0.9267 ns in all
   ERROR record       runs/signoff.csv has no row for cqi_engine
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL cqi_engine (not signed off): 26 passed; failed: crossings, slack, record;
         not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained,
exceptions and goals.

Diagnosis and fixes
-------------------

- crossings. The configuration listed no crossing yet. The four-phase pairs
  and status bits go through two-flop synchronizers, the held configuration,
  table words and report copies are qualified by them, and each reset enters
  its reset synchronizer. A reset's assertion also reaches the registers'
  synchronous resets, the clock gates' enables and the handshake outputs
  through the synchronizer's clear, without a clock, as specified; that entry
  is of scheme ``other``, which sign-off prints as not verified. With these
  entries ``--only crossings`` passes 8 of 8 items.
- record. A run with ``--record`` writes ``runs/signoff.csv``.
- slack. This is the open setup miss of ``signoff/pending``, in the QR
  unit's bit-serial dividers and in lane 1.

Second run
----------

With the crossings listed, a second whole run with ``--record`` wrote
``runs/signoff.csv``:

::

   SIGNOFF OPEN cqi_engine (not signed off): 27 passed; open: slack;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - -26.4 / +114.0 / +150.6 ps
   * - hold slack, func SS / TT / FF
     - +24.4 / +16.9 / +6.9 ps
   * - setup slack, shift SS
     - +2,144.8 ps
   * - clock latency (clk, SS), skew, clock-pin slew (TT)
     - 342.6 ps, 33.8 ps, 27.0 ps
   * - power on the workload
     - 66.9 mW, of which 43.6 mW in the SRAMs (the specification's per-macro figures)
   * - static drop
     - 1.87% (13.1 mV), over the ten M9 pin shapes of each rail
   * - cells synthesized, placed
     - 77,411, 87,435
   * - wirelength
     - 746,490 um

Paths and power that touch the SRAMs rest on their typical-only views and
are estimates. Not run by sign-off here: faults (none listed), levels (one
level) and frozen (no ECO against a frozen start).
