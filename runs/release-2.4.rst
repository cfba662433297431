Release 2.4
===========

Release 2.4 is release 2.3's RTL with a new clock tree. The QR unit's
clock gate is split in four, the leaves are built to a slew of 46 ps, and
the leaf recovery may take 4 ps, so the clock network meets its own
targets again. The specification's bound on correlated layers of unequal
strength now comes from a probe of 64 channels a point.

Clock network
-------------

Release 2.3 added 276 registers below the QR unit's clock gate. The flow
split that gate in halves of 1,430 and 1,429 registers, and the tree
builder hung both halves a level deeper than in release 2.2 (clock at the
gates 170 to 179 ps after the port against 135 to 142 ps) and padded the
rest of the tree to them. The mean insertion of ``clk`` at its registers
rose from 241.3 to 261.3 ps at SS and the clock network from 3.754 to
4.035 mW at TT, against targets of 250 ps and 3.92 mW (run record Release
2.3, section Clock network).

No other gate gained registers. The gates that read a level deeper in rel23
than in rel22 (the R buffer's write-data gate and its banks' gates, the
draw banks' gates) hold the same registers as before, and were padded to
the QR unit's depth with the rest. So the QR unit's gate is the one to
mend. ``GATE_CLONE_GROUP`` = 1000 splits it, and only it, in four groups of
714 or 715 registers. The lanes' gates of 1,700 stay whole: splitting them
as well (f5a) took 0.24 mW more than the QR split alone. Four groups bring
the insertion back under its target but cost clock power, so the leaves are
built to a slew of 46 ps in place of 42, which takes smaller leaf buffers,
and the leaf recovery budget, which trades insertion for power along one
line, is set to 4 ps in place of 7. All runs below are on release 2.3's
netlist and placement, measured by ``make clock-network`` with rel23's
sign-off activity:

.. list-table:: Clock network trials on release 2.3's netlist
   :header-rows: 1

   * - Run
     - QR gate
     - Leaf slew (ps)
     - Leaf recovery budget (ps)
     - Insertion at SS (ps)
     - Clock network at TT (mW)
   * - rel23
     - in halves
     - 42
     - 7
     - 261.3
     - 4.035
   * - f5a
     - in four, lanes in halves
     - 42
     - 7
     - 236.2
     - 4.360
   * - f5b
     - in four
     - 42
     - 7
     - 239.5
     - 4.118
   * - f5c
     - in four
     - 46
     - 7
     - 252.7
     - 3.732
   * - f5d
     - in four
     - 46
     - 4
     - 249.8
     - 3.790
   * - f6a
     - in four
     - 46
     - 2
     - 247.9
     - 3.877

f5d and f6a meet both targets. We took f5d's budget: the insertion is a
property of the layout alone, while the clock power also follows the
workload's activity, so the wider power margin (0.13 mW against 0.04) is
the one worth keeping. f6b ran the committed flow from synthesis and gave
f5d's tree, route, final DEF and SPEF byte for byte.

.. list-table:: Clock gates in the three layouts: level, registers and clock arrival at the gate at SS (ps)
   :header-rows: 1

   * - Gate
     - rel22
     - rel23
     - rel24
   * - QR unit
     - 4, 2 x 1,292, 135 and 142
     - 5, 2 x 1,430, 170 and 179
     - 5, 4 x 715, 171 to 189
   * - lanes 0, 1, 2
     - 4, 1,700, 129 to 144
     - 4, 1,700, 144 to 164
     - 4, 1,700, 138 to 142
   * - draw run
     - 4, 1,058, 132
     - 4, 1,058, 150
     - 5, 1,058, 151
   * - R buffer write data
     - 5, 256, 160
     - 6, 256, 206
     - 5, 256, 202
   * - R buffer banks
     - 7, 20, 225
     - 8, 20, 259
     - 7, 20, 261

The QR unit's gates stay a level below the lanes', but with groups of 715
the trees below them are shallower, and the gates that rel23 padded a
level deeper (the R buffer's and the draw banks') are back at rel22's
levels. The split alone takes the insertion to 239.5 ps (f5b), and the
slower leaves give 13 ps of that back for 0.39 mW.

.. code-block:: text

   registers         15678     249.8    227.0    294.9     165.0    144.2    200.9    7.32
   clock network without the sinks' pins: 3.790 mW
   CLOCK NETWORK PASS: mean insertion of clk at SS 249.8 ps (at most 250), clock network at TT 3.790 mW (at most 3.92)

Port registers
--------------

The spread of the clock at the 159 port registers of ``clk`` grows from
13.8 ps at SS in rel23 to 26.0 ps (own limit 30 ps). Eleven input registers
of ``s_chan_tdata`` (bits 51, 53, 54 and 56 to 63) share one leaf, which
the clock reaches at 270 to 272 ps in both layouts. It hangs below the
first-level net that also carries the four R buffer memories' clock taps,
whose wires run some 100 to 190 um to the memories and slow that net after
the tree is built (design review, row 30). The other port registers came
about 12 ps earlier with the rest of the tree, so the spread grew. Sign-off's
clocks check reads 22.2 ps against its 31.25 ps.

Correlated layers of unequal strength
-------------------------------------

The specification stated that the lane misses pairs of correlated layers
of unequal strength from about \|cos\| 0.9 with layers 20 dB or more apart,
a bound taken from two probed channels. ``model/probe_correlated.py`` now
measures it. At each point it draws 64 channels, the weaker column GAP dB
down and at \|cos\| COS to the stronger one at a random phase, takes 32 draws
of each at N from 4096 to 1, and compares the model's MI with exhaustive
max-log on the channel as given. It prints the mean over the channels at
the worst N, and the worst single channel. ``python3 probe_correlated.py
--jobs 6`` took 7.9 minutes (probe64); a run of 16 channels (the first 16
of the same ones, 2.5 minutes) crosses 0.02 at the same points.

.. list-table:: Mean MI below exhaustive max-log over 64 channels at the worst N (single channel in parentheses)
   :header-rows: 1

   * - \|cos\|
     - 256QAM 15 dB
     - 256QAM 20 dB
     - 256QAM 25 dB
     - 256QAM 30 dB
     - 64QAM 20 dB
     - 64QAM 30 dB
   * - 0.5
     - 0.000 (0.010)
     - 0.000 (0.018)
     - 0.000 (0.021)
     - 0.000 (0.013)
     - 0.000 (0.022)
     - 0.000 (0.020)
   * - 0.6
     - 0.000 (0.008)
     - 0.000 (0.033)
     - 0.000 (0.035)
     - 0.002 (0.028)
     - 0.001 (0.043)
     - 0.001 (0.037)
   * - 0.7
     - 0.000 (0.029)
     - 0.003 (0.034)
     - 0.008 (0.046)
     - 0.007 (0.062)
     - 0.002 (0.049)
     - 0.002 (0.036)
   * - 0.75
     - 0.001 (0.023)
     - 0.005 (0.056)
     - 0.011 (0.075)
     - 0.016 (0.078)
     - 0.004 (0.049)
     - 0.006 (0.052)
   * - 0.8
     - 0.001 (0.037)
     - 0.010 (0.058)
     - 0.024 (0.107)
     - 0.029 (0.133)
     - 0.008 (0.048)
     - 0.015 (0.081)
   * - 0.85
     - 0.005 (0.062)
     - 0.021 (0.084)
     - 0.037 (0.154)
     - 0.044 (0.136)
     - 0.015 (0.060)
     - 0.022 (0.151)
   * - 0.9
     - 0.008 (0.084)
     - 0.039 (0.108)
     - 0.067 (0.177)
     - 0.094 (0.283)
     - 0.033 (0.125)
     - 0.039 (0.174)
   * - 0.95
     - 0.009 (0.079)
     - 0.059 (0.180)
     - 0.135 (0.318)
     - 0.212 (0.526)
     - 0.083 (0.223)
     - 0.087 (0.259)

At 64QAM and 25 dB apart the mean crosses 0.02 at \|cos\| 0.9 (0.042; 0.017
at 0.85), and at 15 dB apart it stays within 0.018 up to 0.95. The mean
crosses 0.02 from about \|cos\| 0.8 with layers 25 or 30 dB apart and 0.85
at 20 dB at 256QAM, and from 0.85 at 30 dB and 0.9 at 20 or 25 dB at
64QAM. Single channels cross it from \|cos\| 0.5 to 0.7. At most points the
worst N is 256 or 1024, where no floor binds (the stronger column's floor
is 31 to 156 on these channels), so the candidate search is the cause, as
in design review row 40. At two of the crossing points (256QAM at \|cos\| 0.8
and 64QAM at 0.85, both 30 dB apart) the worst N is 64, where that floor
binds on about half of the channels. The specification's section Range
of the estimate, row 40 and the README now give this bound. ``mi_range``'s
Rayleigh layers 20 and 30 dB apart lie at \|cos\| 0.75 or less at 64QAM and
256QAM, inside it, which is why they pass (0.0178 at most).

Equivalence self-test
---------------------

The first CI run of the new flow (ci24, on ``87c0e63``, beside the first
release run's sign-off) failed one step, the self-test of the own
equivalence proof. The proof itself passed. The self-test plants one fault
in the synthesized netlist, the first inverter alone on a register's D pin,
and must see the prover fail. On release 2.3's netlist that register is
``west_ret_idx[0][18]`` in a lane. The prover names it only after a long
search: 18 minutes 45 seconds in rel23, inside its 30-minute budget. With
the machine fully loaded it ran out of its search's share:

.. code-block:: text

   proof on the faulty copy: exit 2 (Verdict: INCONCLUSIVE), time-out (wall)
   EQUIV SELFTEST FAIL: time-out (wall)

The fault now goes on a register that drives an output port through one
inverter or buffer, where the netlist has one, since the prover then finds
a short trace. In release 2.3's netlist that is ``u_apb.prdata_q[1]``. On
ci24's proof inputs, under the same load, the self-test took 3 minutes 20
seconds:

.. code-block:: text

   register u_apb.prdata_q[1]$_DFFE_PP_
   proof on the faulty copy: exit 1 (Verdict: NOT), points that differ: 1, with u_apb.prdata_q[1]$_DFFE_PP_
   EQUIV SELFTEST PASS

The first release run (on ``87c0e63``) was stopped during its sign-off, so
that the release would run the mended self-test, and run again on
``93fc819`` as rel24. Its final DEF, before it was stopped, was f6b's byte
for byte.

Release run
-----------

``make signoff RECORD=1 SIGNOFF_BUILD=build/rel24`` on a clean clone of
``93fc819`` took 167 minutes, with CI beside it for its first half
hour, and passed all 29 of its lines. Its final DEF and SPEF are f6b's byte
for byte, and its placement is rel23's.

.. image:: pictures/final_rel24.png
   :width: 400
   :alt: routed rel24

.. code-block:: text

   signoff                    PASS  SIGNOFF PASS
   clock_network              PASS  insertion 249.8 ps at SS, tree 3.79 mW at TT
   equiv_selftest             PASS  proof on the faulty copy: exit 1 (Verdict: NOT), points that differ: 1, with u_apb.prdata_q[1]$_DFFE_PP_
   skew_SS                    PASS  largest spread 26.0 ps (limit 30.0)
   slvt_share                 PASS  SLVT share 5.13 % (limit 25 %)
   leakage                    PASS  cells 140.41 uW, of which spares 1.50 uW
   rehearsal_eco              PASS  metal eco: 18 edits, 73 nets touched
   rehearsal_signoff          PASS  SIGNOFF PASS; PASS frozen 3 of 3 items passed, 430 s
   rehearsal_masks            PASS  masks: 12 layers differ: M2 drawing (20/0), V1 drawing (21/0), ... M7 drawing (70/0); none below M1
   signoff: 29 of 29 checks pass, 0 fail

Sign-off (28 pass, 6 not applicable):

.. code-block:: text

   slack setup/func/SS 0.013979 ns (at least 0), g_lane[0].u_lane.s5_t_i[9]$_DFF_P_/QN to g_lane[0].u_lane.s6_e1_i[0]$_DFF_P_/D
   slack hold/func/FF 0.005901 ns (at least 0), u_qr.g_square[0].u_square.operand_q[13]$_DFFE_PP_/QN to u_qr.g_square[0].u_square.high_q[12]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk 0.0222 ns (at most 0.03125), u_qr.u_input.pin_tdata[51]$_DFF_P_/CLK at 0.2579, mean 0.2357; 0 of 159 port registers over
   power total 71.12 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 1.6574 % (at most 3), 11.6 mV at u_mi.g_table[3].u_table.u_ram (171.256, 75.168)

.. list-table:: Release 2.3 and release 2.4
   :header-rows: 1

   * - Figure
     - rel23
     - rel24
   * - setup at SS, sign-off (ps)
     - +17.4
     - +14.0
   * - hold at FF, SS, TT, sign-off (ps)
     - +7.5, +27.1, +16.0
     - +5.9, +24.2, +15.3
   * - mean clk insertion at SS (ps)
     - 261.3
     - 249.8
   * - clock network at TT (mW)
     - 4.035
     - 3.790
   * - port register spread at SS, own (ps)
     - 13.8
     - 26.0
   * - workload power (mW)
     - 71.34
     - 71.12
   * - cells placed (spares)
     - 90,485 (1,342)
     - 91,583 (1,342)
   * - hold buffers
     - 5,698
     - 6,762
   * - SLVT share
     - 4.60%
     - 5.13%
   * - standby leakage of the cells at TT (uW)
     - 133.63
     - 140.41
   * - static drop, VDD
     - 1.66%
     - 1.66%

The new tree costs hold: 1,064 more hold buffers than rel23, and 1.6 ps
less hold slack at FF. The clock tree keeps 464 SLVT cells against 182,
since the smaller leaf recovery budget turns fewer leaves back into LVT, and
they add 4.5 uW of the 6.8 uW of leakage gained. Setup at SS is 3.4 ps
lower. Every figure stays inside its limit.

``signoff run signoff/cqi_engine.toml --release -D build=build/rel24`` on
the same build gives SIGNOFF PASS (29 pass, record 16 of 16) in 48 minutes.

CI: ``.ci/run`` with an empty HOME on a clean clone of ``93fc819`` passed
15, with 0 pending and 0 failed, in 29.8 minutes (ci24b), beside the release
run. The flow gate on its build, whose final DEF is rel24's, finds the 136
router markers at the 68 notch pins and none beyond them, so the notch's
``tool:`` row stays.

Not run or not checked
----------------------

A sign-off of the trials f5a to f6a (f5d had only its slack and clocks
checks), a change to the memories' clock taps (design review row 30), a probe of
QPSK and 16QAM or of gaps below 15 dB on correlated layers, and a proof of
the mutant verdicts.
