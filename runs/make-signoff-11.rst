==============================================================================
make-signoff-11: make signoff after the reset repairs
==============================================================================

1. Inputs
=========

Commits e344ece and f2f6959 change the top's transmit side and register
block and the lane's handshake gating, so both levels were laid out again
(run record tile-bench-03 gives the faults). A clean clone of f2f6959 in a
new build folder ran ``make signoff FLOW_THREADS=11 SIGNOFF_JOBS=10
LANE_SIGNOFF_JOBS=3 SIGNOFF_RUN=make-signoff-11`` with ``env -i`` and an
empty HOME, from 03:18 UTC on 2026-12-25. The flow scripts and constraints
are those of make-signoff-10.

The run went in two passes in the same clone. Between them the clone was
moved forward by ``git pull``: to 8dc17f1 at 05:07, during the top's route
repair (commits 8067d2d to 8dc17f1 change the bench, the documents, the
records and the lane's sign-off configuration, none of which the layout
reads), and to 685eba5 at 06:08 for the second pass, which changes the ECO
stage's script and ``signoff/pending``. The flow's ledger redid only the
ECO stage, the final report and the GDS of the top.

2. First pass
=============

==============================  ==============================================
Step                            Result
==============================  ==============================================
Lane to GDS and views           03:18 to 03:45; final report setup +39.1 ps
Lane whole sign-off (3 jobs)    FAIL on ``crossings`` (signoff-lane-18),
                                ended 04:40
Top route stage and swaps       setup at SS -181.5 ps before the swaps, 223
                                swaps, +0.2 ps after
Route repair                    hold -9.0 ps before; sizing and 10 capture
                                clock delay stages; 11 hold buffers; 98
                                cells added, 423 nets routed again
Repair's detailed route         hold -7.8 ps, setup -14.5 ps, 0 slew and 0
                                capacitance misses (the flow's view, both
                                corners loaded)
ECO swaps                       3 swaps, setup +7.1 ps
Top GDS                         05:49
Top whole sign-off (10 jobs)    FAIL (signoff-tile-16) on ``slack`` and
                                ``electrical``; stopped at 06:08 with 22
                                other checks passed and drc, mutants,
                                levels and goals not yet reported
==============================  ==============================================

The lane's sign-off found the two crossings that f2f6959 made, from the
``ref_clk`` handshake reset's synchronizer into the ``pe_clk`` request
synchronizers, without a ``[[crossing]]`` entry:

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_handshake_ref_rst_sync.rst_n (ref_clk) to u_pe_regs.u_snap_sync.meta_q (pe_clk)

Commit 8dc17f1 lists them, as the mask of the acknowledges in the other
direction is listed, and the lane's sign-off was run again by hand on the
same databases (signoff-lane-19, 3 jobs): SIGNOFF PASS, 26 checks, ended
06:01.

The top's sign-off missed hold at FF by 2.4 ps on one endpoint, and failed
the pending capacitance row, since no pin was over the limit any more:

.. code-block:: text

   fail hold/func/FF: -0.00239 ns (at least 0), reg_wdata[20] to u_reg.line_word_q[52]$_SDFFE_PN0P_/D; 1 of 11500 endpoints miss, by 0.00239 ns in all
   fail pending/capacitance/*: nothing fails under the pending row npe_tile:electrical:capacitance/*: remove the row

The register's ``ref_clk`` leaf (``clkbuf_leaf_25_ref_clk_regs``, 94 ps at
FF) puts its clock 85 ps after the mean that the port budget counts from,
and the path's input buffer ``input694`` was LVT. Commit 685eba5 lets the
ECO stage swap logic cells of paths below zero hold to RVT, where setup
allows, and removes the capacitance row.

3. Second pass
==============

``make signoff`` with the same settings and ``LANE_SIGNOFF_JOBS=5`` went on
from 06:08 in the same clone at 685eba5.

==============================  ==============================================
Step                            Result
==============================  ==============================================
ECO swaps                       3 setup swaps as before; ``input694`` and
                                ``input695`` BUFx2 LVT to RVT for hold
                                (-7.8 to -2.3 ps and -0.1 to +5.5 ps in the
                                flow's view), setup +7.1 ps
Top GDS                         06:17
Lane whole sign-off (5 jobs)    SIGNOFF PASS, 26 checks (signoff-lane-20),
                                ended 06:37
Own checks                      ended 07:03: clock insertion fails, the rest
                                pass
Top whole sign-off (10 jobs)    SIGNOFF PASS, 28 checks (signoff-tile-17),
                                ended 07:06
Hand-off views                  written and read back
==============================  ==============================================

The lane's sign-off (signoff-lane-20; signoff-lane-19 gave the same
figures):

=========  ======  ============  ===========
Mode       Corner  Setup (ps)    Hold (ps)
=========  ======  ============  ===========
``func``   SS      +39.1         +41.7
``func``   TT      +166.1        +23.3
``func``   FF      +223.8        +10.9
``shift``  SS      +2,898.0      +41.7
``shift``  TT      +3,127.6      +23.3
``shift``  FF      +3,249.0      +10.9
=========  ======  ============  ===========

The lane's worst setup at SS runs from ``u_lif.index[0]`` to a clock gate's
enable in the input array. Outline 70.794 x 98.550 um (6,977 um2), 25,881
cells synthesized, 25,176 placed besides taps. IR drop 0.27% (VDD) and
0.23% (VSS). Mean clock arrival at SS: ``pe_clk`` 281.3 ps, ``ref_clk``
164.2 ps. Mutants 90% and 100%, coverage 99.55% of lines.

The top's sign-off (signoff-tile-17):

=========  ======  ============  ===========
Mode       Corner  Setup (ps)    Hold (ps)
=========  ======  ============  ===========
``func``   SS      +7.1          +21.5
``func``   TT      +96.5         +14.2
``func``   FF      +107.3        +3.2
``shift``  SS      +3,407.0      +21.5
``shift``  TT      +3,754.9      +14.2
``shift``  FF      +3,942.6      +3.2
=========  ======  ============  ===========

- Worst setup at SS: ``u_resets.g_lane[6].u_lane_rst.rst_n`` to
  ``g_lane[6].u_write.wevt_gray[6]``. Worst hold at FF: ``reg_wdata[20]`` to
  ``u_reg.line_word_q[52]``, now +3.2 ps.
- No slew or capacitance miss: worst slew 293.1 ps at SS against 320,
  worst load 17.4 fF at FF against 23.04. Clock slew at TT 33.1 ps. IR drop
  1.50% (VDD) and 1.58% (VSS), both at ``u_evf2.u_ram``.
- drc, lvs, routing (0 violations, 0 opens), bench (25 runs), coverage
  (99.82% of lines), mutants (29 of 30, 19 of 20) and the other checks
  pass.
- Outline 816.858 x 147.960 um (120,862 um2), 32,656 cells synthesized,
  37,542 placed at the top, 210,990 logic cells over both levels, workload
  power 152.9 mW at TT.

4. Own checks
=============

- Flat timing (both netlists, both SPEF): PASS. ``func`` setup at SS +41.9
  ps in every ``pe_clk`` group, ``core_clk`` +7.1 ps, hold at least +4.5 ps
  (``core_clk`` at FF).
- Clock insertion from the tile pin at SS: FAIL. ``core_clk`` 549.6 to
  669.5 ps (mean 598.4, skew 119.9), the earliest
  ``u_resets.g_lane[6].u_lane_rst.rst_n``, the latest ``u_evf2.u_ram/wclk``;
  ``pe_clk0`` to ``pe_clk7`` 546.9 to 633.9 ps, skew 63.6 to 84.8 ps,
  ``pe_clk7`` 3.1 ps early at ``u_evf7.u_ram/rclk``; 122.6 ps across all.
- Link report: PASS. Receive setup at least +135.5 ps and hold +69.3 ps,
  transmit setup +76.3 ps and hold +173.3 ps; spread receive 20.8 / 12.4 ps
  and transmit 16.5 / 12.3 ps (SS / FF).
- Four-state, scan shift of both levels (22 chains of the tile, 2 of the
  lane, 0 mismatches) and SLVT share (lane 4.22%, top 4.35% of 37,542
  cells): PASS.

.. table:: Before and after, at SS unless named

   ================================  ================  ================
   Figure                            make-signoff-10   make-signoff-11
   ================================  ================  ================
   Lane sign-off                     PASS              PASS
   Top sign-off                      FAIL (1 pin)      PASS
   Top setup, ``func``               +0.3 ps           +7.1 ps
   Top hold, ``func`` at FF          +3.0 ps           +3.2 ps
   Top capacitance misses            1 pin             0
   Lane setup, ``func``              +41.7 ps          +39.1 ps
   Flat timing, ``pe_clk`` groups    +51.4 ps          +41.9 ps
   ``core_clk`` insertion skew       118.2 ps          119.9 ps
   ================================  ================  ================

5. Not done
===========

The clock insertion window stays missed and listed in ``signoff/pending``.
The lane's sign-off ran three times on the same lane databases (18, 19 and
20) because ``make signoff`` runs it at every call. The first pass's top
sign-off was stopped before its drc, mutants, levels and goals checks had
reported. The link timing sheet's header says "with uncommitted changes":
the clone then held signoff's recorded figures (``runs/signoff.csv``) and
the new layout picture, which the sheet does not read.
