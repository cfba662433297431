Function of release 2.1
=======================

Release 2.1 mends three rules of the requirements and of the interface
specification that release 2.0's RTL broke on legal input: the MI fell to 0
at high SNR, the beat after a framing-error beat was taken and lost, and a
START could end with ``apb_pslverr`` although its report had started. Each
mend changes the RTL, so the block was synthesized, laid out and signed off
again (run record Layout of release 2.1). This record gives each fault, its
cause, the mend and the figures before and after.

MI at high SNR
--------------

Fault
~~~~~

With the specification's formats the draw generator saturated z to 16 bits
(Q7.8, below 128 amplitude units). r11 reaches 256 in UQ8.8, and r11' (M - 1)
with the r12' term passed 128 from about 35 dB per antenna and layer at
256QAM. The right candidate's error then met sat12 and the metric cap, the
slicer and the minima chose wrong bits with confident LLRs, and the table's
negative entries drove the sums below 0. On one orthogonal sample of 600 LSB
per layer, 256QAM read a wideband MI of 0x0000 at N = 4 (37.5 dB per antenna
and layer) where exhaustive max-log gives 1.000.

The RTL and the model were bit-exact to the specification, so the fault was
in the formats, and the model's own comparison with exhaustive max-log did
not see it: it read z from the model's draw word, so both sides saw the same
saturated z, and it stopped at 30 dB.

Mend
~~~~

Specification, sections QR unit, Draw generator, Candidate lane and Range of
the estimate:

- A noise floor in the QR unit, N = max(N, floor(max(A, D) / 2^17) + 1),
  keeps P and Q below 2^29. Every R term then stays inside its format: r11
  and r22 at most 23170, |r12| at most 26,547 (so no sat16 of r12 binds);
  the min() of P, Q, r11 and r22 never binds. The stronger column's SNR
  summed over the four antennas is held below 39.1 dB; a lower N gives the
  same R.
- z is carried exactly in 18 bits (Q9.8, at most 77,705 in magnitude); the
  draw bus grows from 320 to 336 bits. t stays below 2^17, so sat18 never
  binds; t, e and the metric keep their widths.

The locked case ``narrow`` comes out byte for byte (none of its samples
reaches the floor: its largest max(A, D) / N is 0.23 of 2^17). The cases
``order``, ``rotation`` and ``weak`` are unchanged too. The other ten
withdrawn cases and ``overflow``, ``divisor`` and ``ramp`` were generated
again; in each, words that moved did so upwards in MI. The comment of case
``overflow`` now says that it raises N by the floor (its D is above
N 2^17); the divider overflow that it used to reach can no longer occur.

Model checks
~~~~~~~~~~~~

``model/check_model.py`` gained two checks, each seen to fail on a planted
fault (``--fault sat16``, 2.0's saturated z with no floor, and
``--fault nofloor``):

- ``mi_range``: exhaustive max-log on the channel as given, in floating
  point with no floor and no formats, against the model from N = 65535 to
  N = 1 on Rayleigh channels (1900 LSB at the largest part) and on channels
  with every part at full scale (57 dB per antenna and layer at N = 1), at
  every modulation, 8 channels of 8 draws a point. Limits: 0.02 of MI, and
  no fall of more than 0.005 as N falls.

  .. list-table::
     :header-rows: 1

     * - Modulation, channels
       - MI at N = 65535 / N = 1
       - Largest difference
       - Largest fall
       - With 2.0's formats (fault sat16)
     * - QPSK, Rayleigh
       - 0.919 / 1.000
       - 0.0000
       - 0.0000
       - 0.449 at N = 1, fall 0.340
     * - 16QAM, Rayleigh
       - 0.633 / 1.000
       - 0.0007
       - 0.0000
       - -0.028, fall 0.594
     * - 64QAM, Rayleigh
       - 0.421 / 1.000
       - 0.0013
       - 0.0000
       - 0.127, fall 0.893
     * - 256QAM, Rayleigh
       - 0.268 / 1.000
       - 0.0030
       - 0.0000
       - -0.183, fall 1.226
     * - 256QAM, full scale
       - 0.535 / 1.000
       - 0.0010
       - 0.0000
       - -0.262, fall 1.573

- ``formats``: every saturation from the QR unit's r12 to the lane's
  sat18(t) watched over 2,048 draws at the edges of the input range (full
  scale, parallel columns, one column near zero, N of 0 to 8, every
  modulation): none binds, and every z fits 18 bits. Without the floor
  (``--fault nofloor``) sat16 bound 5,656 times and sat18 320 times, and 7
  draws had z outside 18 bits.

A new generated case, ``highsnr`` (256QAM, 16 RBs, 2 hypotheses), holds the
orthogonal sample at N = 64 down to 0, Rayleigh channels of 600 LSB RMS per
part from 30 to 57 dB per antenna and layer, and full-scale channels at N of
1 to 4. The model gives 0x2000ffff, 0x10f0ffff, 0x2100eeff, 0x11f0f01b and
the status word; with 2.0's formats it gives 0x20000e0f, 0x1020297e,
0x21000000 and 0x11000000. The bench's ``modes`` run takes it.

One kind of channel stays outside: on exactly parallel columns at 64QAM and
256QAM the lane's 16 candidates miss the symbol pairs that tie, and the MI
lies below exhaustive max-log, negative from about 6 dB, and falls as the
SNR rises (256QAM, a scratch run of the model on 6 channels of 8 draws a
point: -0.09 at 0 dB, -0.23 at 6 dB, -0.68 at 12 dB, -1.2 to -1.4 from 18 to
54 dB, where exhaustive max-log gives 0.02 to 0.12). It follows from the
candidate search, which the locked case ``narrow`` (with parallel samples)
fixes, and is listed as open in the README.

Beat after a framing error
--------------------------

Fault
~~~~~

The input unit decoded a framing error from its pin registers, one cycle
after the handshake, while ``s_chan_tready`` for the next cycle had been
registered from the state before the beat. So the beat after an error beat
was taken and lost. Where it was the next report's first beat, that report
dropped its other beats (DROP) and waited for a tuser that never came, with
BUSY high, until a core reset.

Mend
~~~~

The ``s_chan_tready`` register also reads ``s_chan_tvalid``,
``s_chan_tuser`` and ``s_chan_tlast`` at the port: a beat taken at this
edge with tuser inside the report, or with tlast off its last position,
clears ``s_chan_tready`` for the next cycle. The pin registers are
unchanged; the interface specification (section Ports) now says that these
three inputs also reach the ``s_chan_tready`` register through a few gates.

Test
~~~~

The ``framing`` run no longer allows any beat after a framing error (2.0's
bench allowed three). A sweep cuts a 16-beat report with an inner tuser,
an early tlast or a missing tlast at every place, with the next report's
first beat offered in the next cycle and held, back to back and after a
pause with the FIFO drained: 62 cases. On 2.0's RTL 34 of them fail, the
first with "framing sweep, inner tuser at beat 1, back to back: beat taken
1 cycles after the framing error beat, before the next START". On 2.1's RTL:
"framing error with the next report's first beat behind it: 62 cases, 0
failed".

START and TBL_CMD under a core reset
------------------------------------

Fault
~~~~~

The core cleared its acknowledge in the core reset, and the APB side ranked
the core's reset status above the acknowledge. A core reset that came after
the core had taken a START, but before the APB side had sampled the
acknowledge, ended the START with ``apb_pslverr`` although the report had
started and taken beats. Firmware told that no report started would retry,
and the block would then drop the rest of that report.

Mend
~~~~

The acknowledge has no core reset: it falls only with the request, through
a request synchronizer that runs through the reset, and rises only outside
the reset. The APB side ends a waiting access with ``apb_pslverr`` only if
no acknowledge has crossed one ``pclk`` cycle after it saw the core in
reset; an acknowledge raised before the reset crosses no later than that,
even where its synchronizer resolves a cycle late and the reset's does not.
A START acknowledged after a seen reset leaves BUSY clear, since its report
was aborted. TBL_CMD takes the same path.

Test and window
~~~~~~~~~~~~~~~

The ``reset_sweep`` run sweeps ``rst_n`` (30.048 ns low) in 0.5 ns steps
over the access, for START with the report's first beat waiting, a table
write and a table read, 143 points each, and holds every point to two
outcomes: ``apb_pslverr`` with no beat taken and the report whole after a
new START, or no error with the report aborted (tables: written whole, or
read into TBL_DATA). On 2.0's RTL 14 of 143 START points broke the rule,
the first "rst_n 32.000 ns after the START setup phase: START ended with
apb_pslverr, yet its report started (1 beats taken ...)". On 2.1's RTL:

- START: 61 ended with ``apb_pslverr``, 82 without error, 0 broke the rule;
  no error with ``rst_n`` falling up to 3.86 ``pclk`` periods before the
  edge that sampled ``apb_pready``.
- Table write: 65 / 78 / 0, up to 3.65 periods.
- Table read: 66 / 77 / 0, up to 3.61 periods.

On 2.0's RTL the same sweep read up to 3.01 periods, where the interface
specification said two. The interface specification (Where requests meet)
now gives the mended window: decided at the ``clk`` edge at which the core
takes the access, 3 to 5 ``pclk`` periods before the edge at which
``apb_pready`` is sampled high (3 to 4 where no synchronizer resolves late).

Open after the mend
~~~~~~~~~~~~~~~~~~~

The design review of the mends (design review, row 34) found a narrower race
that the mend leaves: with ``rst_n`` low for 30 to about 31 ns, falling about
0.6 ns before the ``pclk`` edge ahead of the START's setup phase, the APB
side takes the START before it sees the reset, raises the request once it
has seen it and noted it, the core leaves reset, sees the request low and
then high and takes the START, and the access ends with ``apb_pslverr``
because no acknowledge has crossed yet. A scratch testbench of the two units
found it in 8 to 11 of 3,000 reset phases at 678 ps and 1 at 625 ps. The
bench's ``reset_sweep`` (30.048 ns pulses in 0.5 ns steps at 625 ps) does not
reach it. It was found after the release run and stays open (README, What
stays open).

Runs
----

Figures above are from ``python3 model/check_model.py`` and from
``signoff run signoff/cqi_engine.toml --only lock,design,bench`` on the
merged RTL and bench (main_bench, 12 of 12 runs, 16 of 16 items), and, for
2.0's RTL, from a scratch copy with 2.0's ``rtl/`` and the new bench and
cases.
