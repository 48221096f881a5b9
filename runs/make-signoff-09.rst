=====================================================================
make-signoff-09: make signoff of the repaired RTL, both levels routed
=====================================================================

1. Inputs
=========

A clean clone of commit eacabf3 (the RTL repairs of fb86dfe and eacabf3,
with make-signoff-08's flow) in a new build folder ran ``make signoff
FLOW_THREADS=11 SIGNOFF_JOBS=10 LANE_SIGNOFF_JOBS=3
SIGNOFF_RUN=make-signoff-09`` with ``env -i`` and an empty HOME from 15:59
UTC on 2026-12-24. A first start on fb86dfe at 15:41 was stopped during the
lane's placement, since eacabf3 changed the lane's RTL again.

The clone's bench was still the one before the repairs, whose ``levels``
run expects a ``TICK_NOW`` write under ``rst_core_n`` to be acknowledged at
once. At 17:36, while the top's flow ran, the clone was fast-forwarded to
commit 668dbc5, which changes only the bench, the lane's sign-off
configuration, documents and the README. The RTL, constraints and flow
scripts are the same, so no layout result was made again. The lane's
whole sign-off was then run again by hand with the same command as in
``make signoff``, and the top's whole sign-off inside ``make signoff`` read
the new bench. The top's run failed only on a row of ``signoff/pending``
that nothing failed under any more. With the row removed, the top's whole
sign-off was run again by hand at 19:26.

2. Results
==========

==============================  ==============================================
Step                            Result, from ``build/signoff/stages.log`` and
                                the logs
==============================  ==============================================
Lane to GDS and views           15:59 to 16:29
Lane whole sign-off, first      FAIL (signoff-lane-15, ended 17:11): bench,
                                gatesim, coverage and mutants on the old
                                ``levels`` run; crossings on two unlisted
                                paths from the ``pe_clk`` handshake reset
                                synchronizer into the ``ref_clk``
                                acknowledge synchronizers, which the
                                repair of eacabf3 made; listed in 668dbc5
Lane whole sign-off, again      SIGNOFF PASS, 26 checks (signoff-lane-16,
(668dbc5, 3 jobs)               17:36 to 18:32)
Top route stage and swaps       setup at SS -215.5 ps before the swaps, 369
                                swaps, -97.6 ps after
Route repair                    26 capture clock chains (clock_skew.tcl);
                                threshold-voltage repair to -68.5 ps;
                                sizing to -9.7 ps; 27 capture clock delay
                                stages, +2.8 ps; 87 slew misses listed, the
                                design repair put 87 buffers on 51 nets and
                                12 splits after it; 53 hold buffers; 228
                                cells added, 674 nets changed
Repair's detailed route         0 violations; after it hold +4.6 ps, setup
                                +5.6 ps, 0 slew and 0 capacitance misses
ECO swaps                       0 endpoints failing, no swap
Top GDS                         18:49
Top whole sign-off (10 jobs)    FAIL, ended 19:23 (signoff-tile-13): only
                                ``electrical``, on the pending row
                                ``npe_tile:electrical:slew/*`` with nothing
                                failing under it
Own checks                      ended 19:23: clock insertion and flat timing
                                fail, the rest pass
Hand-off views                  written and read back, ``handoff_check:
                                PASS``
Top whole sign-off, again       signoff-tile-14 (6 jobs), the row removed;
                                see section 4
==============================  ==============================================

The top's sign-off (signoff-tile-13, ``report.json``):

=========  ======  ============  ===========
Mode       Corner  Setup (ps)    Hold (ps)
=========  ======  ============  ===========
``func``   SS      +5.6          +14.0
``func``   TT      +92.7         +11.2
``func``   FF      +104.0        +4.6
``shift``  SS      +3,455.7      +14.0
``shift``  TT      +3,785.6      +11.2
``shift``  FF      +3,961.4      +4.6
=========  ======  ============  ===========

- Worst setup at SS: ``u_bank1.u_ram/rd_out[125]`` to
  ``u_ring.pending[15]``. Worst hold at FF: a scan path,
  ``g_lane[3].u_stage.line_select_q[16]`` to
  ``g_lane[7].u_stage.line_select_q[16]/SI``.
- Slew: no pin over, worst 300.2 ps at SS (``_32799_/Y``). Clock slew at
  TT 47.3 ps against 60. IR drop 1.76% (VDD), 1.61% (VSS).
- drc, lvs, routing (0 violations, 0 opens), bench (25 runs), coverage
  (99.82% of lines), mutants (29 of 30, 19 of 20) and the other checks pass.
- Outline 817.722 x 147.960 um (120,990 um2), 33,441 cells synthesized,
  38,317 placed at the top, 212,209 over both levels, workload power 152.6
  mW at TT.

The lane's sign-off (signoff-lane-16):

=========  ======  ============  ===========
Mode       Corner  Setup (ps)    Hold (ps)
=========  ======  ============  ===========
``func``   SS      +55.5         +44.6
``func``   TT      +189.6        +25.9
``func``   FF      +224.9        +12.0
``shift``  SS      +2,854.2      +44.6
``shift``  TT      +3,097.4      +25.9
``shift``  FF      +3,226.0      +12.0
=========  ======  ============  ===========

Lane outline 70.902 x 98.550 um (6,987 um2), 25,950 cells synthesized,
25,240 placed; IR drop 0.23%; mean clock arrival at SS ``pe_clk`` 276.7 ps,
``ref_clk`` 161.3 ps.

3. Own checks
=============

- Clock insertion from the tile pin at SS: FAIL. ``core_clk`` 561.8 to
  689.4 ps (mean 616.8, skew 127.6), the latest ``u_evf2.u_ram/wclk``;
  ``pe_clk0`` to ``pe_clk7`` 549.0 to 624.2 ps, skew 52.0 to 75.1 ps,
  ``pe_clk7`` 1.0 ps early at ``u_evf7.u_ram/rclk``; 140.4 ps across all.
- Flat timing (both netlists, both SPEF): FAIL. ``func`` setup at the slow
  corner -5.0 to -5.7 ps in the ``pe_clk`` group of every lane, where the
  lane alone has +55.5 ps; ``core_clk`` +5.6 ps, hold at least +0.2 ps.
  A scratch ``sta`` session with the check's own inputs reads the worst
  path: ``u_lane1/u_fifo_read.evf_raddr[3]``, the lane's last scan flop,
  clocked 665.0 ps behind the tile pin, through the lane's and the top's
  output buffers to ``scan_out[2]`` at 941.2 ps, against 935.6 ps required
  by the port's 400 ps output delay.
- Link report: PASS. Receive setup at least 132.4 / 160.5 ps and hold at
  least 79.1 / 93.4 ps (SS / FF), spread 19.5 / 10.3 ps; transmit setup at
  least 71.0 / 104.0 ps and hold at least 180.6 / 172.0 ps, spread 21.5 /
  15.7 ps.
- Four-state (21 outputs), scan shift of both levels (every chain, 0
  mismatches) and SLVT share (lane 2.42%, top 7.69%): PASS.

4. Second top run
=================

signoff-tile-14 (6 jobs, 19:26 to 20:17) read the same databases with
``signoff/pending`` holding only the clock insertion row. It gives SIGNOFF
PASS, 28 checks passed and 6 not applicable, with the slack, slew, IR and
size figures of signoff-tile-13. Of the requirements' sign-off, both levels
now pass signoff, but not in one run of ``make signoff``, and two own
checks (clock insertion, flat timing) fail, so the design is not signed off.
