==============================================================================
make-signoff-10: make signoff with the lane's scan outputs budgeted at its pin
==============================================================================

1. Inputs
=========

make-signoff-09's flat timing check missed by 5.7 ps on every lane's path
from its last scan flop to the tile's ``scan_out[2i]``. The top times these
ports from the clock at the lane's pin (400 ps outside), while the lane timed
its ``scan_out[0]`` from the mean arrival at its own registers (500 ps
outside), 277 ps later. The two shares did not add up to one period, and the
top was left with a few ps. Commit a2e06cb counts the lane's scan outputs
from its clock pins, as the top does, so that the lane's 500 ps hold its own
clock insertion.

A first start on a clean clone of a2e06cb at 21:08 UTC was stopped after
the lane's global route, which missed the new budget:

.. code-block:: text

   Startpoint: u_fifo_read.evf_raddr[3]$_SDFFE_PN0P_
   Endpoint: scan_out[0] (output port clocked by pe_clk)
   348.36 ^ u_fifo_read.evf_raddr[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
   473.42 v scan_out_buffer_0/Y (BUFx6f_ASAP7_75t_SL)
   244.72   81.05  554.47 v scan_out[0] (out)
                   -84.47   slack (VIOLATED)

The lane's chain ran from its south pins to the north edge, so its last
flop stood by the FIFO pins and its port buffer drove 81 ps of wire back to
the south edge. Commit c6b04b5 lets the lane's chains turn back to end near
their pins (``SCAN_RETURN``), as the top's chains do.

A clean clone of c6b04b5 in a new build folder then ran ``make signoff
FLOW_THREADS=11 SIGNOFF_JOBS=10 LANE_SIGNOFF_JOBS=3
SIGNOFF_RUN=make-signoff-10`` with ``env -i`` and an empty HOME, from 21:34
UTC on 2026-12-24. The RTL, bench and top flow are those of
make-signoff-09.

2. Results
==========

The steps below are read from ``build/signoff/stages.log`` and the flow's
logs.

==============================  ==============================================
Step                            Result
==============================  ==============================================
Lane to GDS and views           21:34 to 22:02; ``scan_out[0]`` +5.95 ps at
                                global route, +41.69 ps in the final report
Lane whole sign-off (3 jobs)    SIGNOFF PASS, 26 checks (signoff-lane-17),
                                ended 23:01
Top route stage and swaps       setup at SS -202.3 ps before the swaps, 459
                                swaps, -115.9 ps after
Route repair                    29 capture clock chains (clock_skew.tcl);
                                threshold-voltage repair to -53.3 ps; sizing
                                to -20.6 ps; 11 capture clock delay stages;
                                95 buffers on 60 nets with slew misses and 4
                                halfway along wires; 39 hold buffers; 192
                                cells added
Repair's detailed route         hold +1.4 ps, setup -35.2 ps, 0 slew and 1
                                capacitance misses
ECO swaps                       2 swaps, setup +0.3 ps on the extracted wires
Top GDS                         00:24
Top whole sign-off (10 jobs)    FAIL (signoff-tile-15), ended 00:59: only
                                ``electrical``, one pin over the capacitance
                                limit
Own checks                      ended 00:59: clock insertion fails, the rest
                                pass
Hand-off views                  written and read back, ``handoff_check:
                                PASS``; ``make signoff`` ended at 01:04 with
                                the summary's failure (top FAIL, clock
                                insertion FAIL)
==============================  ==============================================

``stages.log`` gives "exit 0" for both sign-off runs and the own checks. The
recipe took the status after the date's command substitution, which resets
it, so those three lines never showed a failure. Commit 89e57b2 takes the
status first.

The lane's sign-off (signoff-lane-17):

=========  ======  ============  ===========
Mode       Corner  Setup (ps)    Hold (ps)
=========  ======  ============  ===========
``func``   SS      +41.7         +44.6
``func``   TT      +169.1        +24.7
``func``   FF      +233.5        +11.4
``shift``  SS      +2,854.0      +44.6
``shift``  TT      +3,097.2      +24.7
``shift``  FF      +3,226.2      +11.4
=========  ======  ============  ===========

The lane's worst setup at SS and TT is now its ``scan_out[0]``, from
``u_accum.g_array[0].g_group[4].g_word[6].g_used.word_q[14]``. Outline
70.902 x 98.550 um (6,987 um2), 25,950 cells synthesized, 26,336 placed of
which 1,073 are taps. IR drop 0.24% (VDD) and 0.23% (VSS). Mean clock
arrival at SS: ``pe_clk`` 273.2 ps, ``ref_clk`` 160.3 ps. Chain 0 holds 4,197
flops over 7,975.2 um and chain 1 holds 420 over 942.4 um.

The top's sign-off (signoff-tile-15):

=========  ======  ============  ===========
Mode       Corner  Setup (ps)    Hold (ps)
=========  ======  ============  ===========
``func``   SS      +0.3          +23.2
``func``   TT      +85.3         +12.1
``func``   FF      +97.3         +3.0
``shift``  SS      +3,431.8      +23.2
``shift``  TT      +3,763.9      +12.1
``shift``  FF      +3,939.5      +3.0
=========  ======  ============  ===========

- Worst setup at SS: ``u_transmit.grant_lane_q[1]`` to
  ``u_transmit.pick_neuron_q[0]``. Worst hold at FF: the scan path
  ``g_lane[7].u_stage.line_select_q[6]`` to
  ``g_lane[7].u_stage.line_select_q[13]/SI``.
- Capacitance: ``_37386_/Y`` (AOI21x1) at 23.52 fF at TT and 24.46 fF at FF
  against 23.04 fF, in both modes. Its net has 9 loads within 35 um of the
  driver. The route repair counted no capacitance miss before its own
  detailed route and this one after it, and no later step repairs
  capacitance. It is listed in ``signoff/pending``.
- Slew: no pin over, worst 302.5 ps at SS. Clock slew at TT 37.2 ps. IR
  drop 1.52% (VDD), 1.61% (VSS), both at ``u_evf2.u_ram``.
- drc, lvs, routing (0 violations), bench (25 runs), coverage (99.82% of
  lines), mutants (29 of 30, 19 of 20) and the other checks pass.
- Outline 817.722 x 147.960 um (120,990 um2), 33,441 cells synthesized,
  38,005 placed at the top, 212,209 logic cells over both levels, workload
  power 152.8 mW at TT.

3. Own checks
=============

- Flat timing (both netlists, both SPEF): PASS. ``func`` setup at SS +51.4
  ps in every ``pe_clk`` group, ``core_clk`` +0.3 ps, hold at least +23.2
  ps.
- Clock insertion from the tile pin at SS: FAIL. ``core_clk`` 571.5 to 689.6
  ps (mean 628.4, skew 118.2), the latest
  ``g_lane[4].u_stage.line_select_q[14]``, behind a capture clock delay of
  the route repair. ``pe_clk0`` to ``pe_clk7`` 549.1 to 616.8 ps, skew 41.9
  to 67.5 ps, ``pe_clk7`` 0.9 ps early at ``u_evf7.u_ram/rclk``; 140.5 ps
  across all.
- Link report: PASS. Spread receive 19.1 / 12.6 ps and transmit 31.2 / 23.1
  ps (SS / FF).
- Four-state, scan shift of both levels and SLVT share (top 7.95% of 38,005
  cells): PASS.

.. table:: Before and after, at SS

   ================================  ================  ================
   Figure                            make-signoff-09   make-signoff-10
   ================================  ================  ================
   Flat timing, ``pe_clk`` groups    -5.0 to -5.7 ps   +51.4 ps
   Lane setup, ``func``              +55.5 ps          +41.7 ps
   Top setup, ``func``               +5.6 ps           +0.3 ps
   Top capacitance misses            0                 1 pin
   ``core_clk`` insertion skew       127.6 ps          118.2 ps
   ================================  ================  ================

4. Not done
===========

The capacitance miss was not repaired. An ECO on the routed database needs
a buffer and a new wire, and a detailed route in a new session routes every
net of the tile again (slew-pass-01). The hand-off views were written from
this run, as ``make signoff`` does, and the release stays not signed off.
