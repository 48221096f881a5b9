==============================================================================
make-signoff-12: the clock window step and the ECO stage's clock swaps
==============================================================================

1. Inputs
=========

make-signoff-11's clock insertion (``make clock-insertion`` on its routed
tile and lane, extracted, at SS) was wider than the figures under which the
miss had been listed, those of make-signoff-08:

==================================  ===============================  ===============================
Clock                               Listed (make-signoff-08)         make-signoff-11
==================================  ===============================  ===============================
``core_clk``                        556.5 to 669.2 ps, skew 112.7    549.6 to 669.5 ps, skew 119.9
``pe_clk0`` to ``pe_clk7``          549.0 to 614.2 ps                546.9 to 633.9 ps
All clocks                          120.2 ps                         122.6 ps
==================================  ===============================  ===============================

Its sinks (``clock_insertion_sinks.txt``) were read before any change. The
registers of the top spanned 571.0 to 643.1 ps; every sink outside that
span was a macro clock pin or the lane 6 reset synchronizer:

- the FIFO macros' read clocks, 546.9 to 570.2 ps, at the end of their
  ``pe_clk`` chains, where the BUFx4 that drives the macro pin takes about
  70 ps;
- ``u_evf2.u_ram/wclk`` at 669.5 ps, behind three extra stages that the tree
  step added from its placement estimate of the pin's shortfall (527.1 ps
  at the first of them, 669.5 ps at the pin);
- ``u_bank0.u_ram/clk`` at 551.4 ps, one BUFx16f from its tap;
- ``u_resets.g_lane[6].u_lane_rst`` (``meta_q`` 553.5 ps, ``rst_n``
  549.6 ps), alone on a tap of their own.

The top's worst setup path at SS (+7.1 ps in signoff-tile-17) starts at
that ``rst_n`` register, so any delay there costs setup on the lane 6
write registers. The other sinks had room: the FIFO reads launch paths
with 611 to 634 ps of slack, bank 0's launch 61.6 ps, and ``u_evf2``'s
write capture 585.0 ps (flat timing at SS on make-signoff-11's databases,
scratch session).

Two steps were added, both after the route stage, so that the level's
hash and the tile's layout up to its first detailed route stay:

- ``flow/scripts/route_clock_window.tcl``, the route repair's clock hook
  ahead of the level's capture clock delays (``ROUTE_CLOCK_WINDOW=1``):
  BUFx4 stages ahead of every top-level sink below 560 ps at SS, and
  single-load stages out of the chain of a macro clock pin above 645 ps
  (commits 8c92cea, 77cb814, e2d7342, d6e481f);
- a pass of the ECO stage (``flow/scripts/route_eco_swap.tcl``) that swaps
  the capture clock delay stages nearest a register later than 645 ps to
  SLVT (commit 7999de5).

2. Starts
=========

All starts ran ``make signoff FLOW_THREADS=11 SIGNOFF_JOBS=10
SIGNOFF_RUN=make-signoff-12`` with ``env -i`` and an empty HOME, in
make-signoff-11's clone (a clean clone of f2f6959 moved forward by ``git
pull``), on 2026-12-25. The flow's ledger kept both levels' results
wherever the flow inputs' hash was unchanged.

==========  =========  ======================================================
Start       Commit     End
==========  =========  ======================================================
09:12       8c92cea    Stopped by hand at 09:14 during the lane's floorplan.
                       The commit held the new script but not its entry in
                       ``flow_stamp.sh``'s step scripts, so both levels' hash
                       changed and the lane's synthesis ran again (the same
                       netlist: ``1_2_yosys.v`` has the sha256 that
                       signoff-lane-20 recorded)
09:14       77cb814    Stopped by hand at 09:17: the stop had left the lane's
                       files in an order of dates that made its floorplan and
                       placement look older than their inputs. The lane's
                       result files were given dates in stage order by a
                       one-off command, as ``flow_stamp.sh`` gives kept files;
                       its hash and ledger matched make-signoff-11's
09:19       77cb814    Route repair stopped with DPL-0033 at 09:21: the
                       window step's nine buffers overlapped other cells
09:46       e2d7342    Route repair stopped with EST-0104 at 09:49, at the
                       first buffer of the capture clock delays, after the
                       window step had taken stages out through the database
10:00       d6e481f    Top GDS at 11:00; lane sign-off PASS (signoff-lane-21)
                       at 11:05 on 3 jobs. The own clock insertion check, run
                       by hand on the new databases, failed (below). The
                       top's sign-off was stopped at 11:09
11:09       7999de5    See section 3 (``LANE_SIGNOFF_JOBS=6``)
==========  =========  ======================================================

Between the starts, scratch sessions on make-signoff-11's swapped route
checkpoint (``5_2_route_vt.odb``, its SPEF, both corners) ran the window
step: its nine early sinks went from 546.9 to 557.6 ps to 577.9 to 588.5
ps with one stage each, and ``u_evf2``'s write clock from 675.1 to 610.5
ps with two of its three extra stages taken out. Each ended with one
``insert_buffer``, as the clock corrections after it do: with the stages
taken out through the database (``dbInst_destroy``) it stopped with
EST-0104, with the added stages alone it did not. The step now takes stages
out with ``remove_buffers``, given their names.

The start at d6e481f gave, on the new top with the lanes of
make-signoff-11:

.. code-block:: text

   clock       sinks  macros      min     mean      max     skew  result
   core_clk     3981      13    571.7    599.2    656.8     85.1  FAIL
   pe_clk0      4204       1    568.5    612.8    633.7     65.2  PASS
   pe_clk1      4204       1    587.1    612.8    633.7     46.6  PASS
   pe_clk2      4204       1    588.3    613.0    633.9     45.6  PASS
   pe_clk3      4204       1    567.9    612.9    633.7     65.9  PASS
   pe_clk4      4204       1    582.4    612.8    633.7     51.3  PASS
   pe_clk5      4204       1    581.7    612.8    633.7     52.0  PASS
   pe_clk6      4204       1    581.8    613.0    633.9     52.1  PASS
   pe_clk7      4204       1    578.2    610.9    631.7     53.5  PASS
   all         37613       -    567.9        -    656.8     88.9  PASS

The route repair's clock corrections had answered the ``rst_n``
register's later clock (551.2 to 581.8 ps in the window step) with capture
delays on eleven lane 6 write registers, which ended at 647.9 to 656.8 ps
behind two stages each. A scratch pick session of the ECO stage on that
repaired checkpoint swapped three of those stages to SLVT (the one nearest
the registers on each of three leaves) and brought all eleven to 643.1 ps
or less in the flow's view; the setup and hold swaps after it were the
same as without it (setup +1.1 ps with the extracted wires).

3. The run
==========

The start at 7999de5 (``LANE_SIGNOFF_JOBS=6``) kept both levels up to the
top's route repair, whose sources had not changed since d6e481f, and made
the ECO stage, final report and GDS of the top again.

==============================  ==============================================
Step                            Result
==============================  ==============================================
Route repair (d6e481f, kept)    window step: nine sinks 546.9 to 557.6 ps
                                given one stage each, ``u_evf2``'s write clock
                                675.1 to 610.5 ps; 7 capture delay chains; 10
                                capture delay stages after the sizing; 126
                                cells added, 489 nets routed again; hold -6.3
                                ps, setup -12.5 ps after its detailed route
                                (the flow's view, both corners loaded)
ECO stage                       3 capture delay stages to SLVT, 2 setup swaps,
                                3 hold swaps; setup +1.1 ps
Top GDS                         11:22
Lane whole sign-off (6 jobs)    SIGNOFF PASS, 26 checks (signoff-lane-22),
                                ended 11:45
Own checks                      all seven pass, ended 12:21
Top whole sign-off (10 jobs)    SIGNOFF PASS, 28 checks (signoff-tile-18),
                                ended 12:22
Hand-off views                  written and read back, ``handoff_check: PASS``
                                at 12:26
==============================  ==============================================

.. code-block:: text

   [INFO FLW-0927] route_eco_swap: g_lane[6].u_write.shown_q[2]$_SDFFE_PN0P_/CLK clock 656.8 ps, 1 of 2 capture delay stages to SLVT (core_clk_skew_1_1_215645), now 643.1 ps
   [INFO FLW-0927] route_eco_swap: g_lane[6].u_write.wevt_gray[1]$_SDFFE_PN0P_/CLK clock 648.3 ps, 1 of 2 capture delay stages to SLVT (core_clk_skew_1_0_215643), now 636.2 ps
   [INFO FLW-0927] route_eco_swap: g_lane[6].u_write.wevt_gray[5]$_SDFFE_PN0P_/CLK clock 648.9 ps, 1 of 2 capture delay stages to SLVT (core_clk_skew_1_3_215648), now 638.0 ps

The lane's layout is make-signoff-11's, and its sign-off gave the figures
of signoff-lane-20. The top's sign-off (signoff-tile-18):

=========  ======  ============  ===========
Mode       Corner  Setup (ps)    Hold (ps)
=========  ======  ============  ===========
``func``   SS      +1.1          +22.4
``func``   TT      +96.7         +14.1
``func``   FF      +107.3        +4.2
``shift``  SS      +3,408.5      +22.4
``shift``  TT      +3,756.6      +14.1
``shift``  FF      +3,944.3      +4.2
=========  ======  ============  ===========

- Worst setup at SS: ``u_streamer.issue_bank[1]`` to
  ``u_ring.event_word[365]``. Worst hold at FF: ``reg_wdata[20]`` to
  ``u_reg.line_word_q[52]``.
- No slew or capacitance miss: worst slew 297.3 ps at SS against 320,
  worst load 17.2 fF at FF against 23.04. Clock slew at TT 33.5 ps. IR drop
  1.50% (VDD) and 1.58% (VSS), both at ``u_evf2.u_ram``.
- drc, lvs, routing, bench (25 runs), coverage (99.82% of lines), mutants
  (29 of 30, 19 of 20) and the other checks pass. 37,570 cells placed at
  the top, workload power 153.0 mW at TT.

Own checks: flat timing PASS (``pe_clk`` +41.9 ps in every group,
``core_clk`` +1.1 ps at SS, hold at least +4.5 ps), link report PASS
(spread receive 20.7 / 12.4 ps, transmit 16.5 / 12.3 ps at SS / FF),
four-state, scan shift of both levels (22 and 2 chains, 0 mismatches) and
SLVT share (lane 4.22%, top 4.29%) PASS.

4. Clock insertion
==================

``make clock-insertion`` on make-signoff-12's routed tile and lane,
extracted, at SS:

.. code-block:: text

   clock       sinks  macros      min     mean      max     skew  result
   core_clk     3981      13    571.7    599.2    643.1     71.4  PASS
   pe_clk0      4204       1    568.5    612.8    633.7     65.2  PASS
   pe_clk3      4204       1    567.9    612.9    633.7     65.9  PASS
   pe_clk7      4204       1    578.2    610.9    631.7     53.5  PASS
   all         37613       -    567.9        -    643.1     75.2  PASS
   earliest u_evf3.u_ram/rclk, latest g_lane[6].u_write.wevt_gray[0]$_SDFFE_PN0P_/CLK
   clock_insertion: PASS

Against the requirement and the figures under which the miss had been
listed:

==================================  ====================  ===========================  ===================  ===================
Figure                              Requirement           Listed (make-signoff-08)     make-signoff-11      make-signoff-12
==================================  ====================  ===========================  ===================  ===================
``core_clk`` earliest sink          at least 550 ps       556.5 ps                     549.6 ps             571.7 ps
``core_clk`` latest sink            at most 650 ps        669.2 ps                     669.5 ps             643.1 ps
``core_clk`` skew                   at most 100 ps        112.7 ps                     119.9 ps             71.4 ps
Earliest ``pe_clk`` sink            at least 550 ps       549.0 ps                     546.9 ps             567.9 ps
Latest ``pe_clk`` sink              at most 650 ps        614.2 ps                     633.9 ps             633.9 ps
Across all clocks                   at most 100 ps        120.2 ps                     122.6 ps             75.2 ps
==================================  ====================  ===========================  ===================  ===================

Every figure meets the requirement. At FF (``make clock-insertion-fast``,
no limits) ``core_clk`` spans 307.9 to 383.2 ps (skew 75.3 ps) and all
clocks 292.4 to 383.2 ps.

.. table:: Before and after, at SS unless named

   ================================  ================  ================
   Figure                            make-signoff-11   make-signoff-12
   ================================  ================  ================
   Lane sign-off                     PASS              PASS
   Top sign-off                      PASS              PASS
   Own clock insertion check         FAIL              PASS
   Top setup, ``func``               +7.1 ps           +1.1 ps
   Top hold, ``func`` at FF          +3.2 ps           +4.2 ps
   Flat timing, ``core_clk``         +7.1 ps           +1.1 ps
   Top cells placed                  37,542            37,570
   ================================  ================  ================

5. Not done
===========

- The top's setup margin fell from +7.1 to +1.1 ps. The worst path moved
  from the lane 6 reset synchronizer, whose clock the window step delayed,
  to the streamer's bank issue into the line ring.
- The lane's intermediate results in the build folder (synthesis,
  floorplan and the first steps of placement) were made again by the
  stopped starts and are not those of make-signoff-11. Its routed
  database, netlist, SPEF, GDS and views are make-signoff-11's and were
  not made again. The lane's sign-off ran twice on them (21 and 22, the
  same figures as signoff-lane-20).
- The top's sign-off at d6e481f was stopped before it reported, so it has
  no number.
