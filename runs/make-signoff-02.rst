======================================================================
make-signoff-02: make signoff from a clean clone
======================================================================

1. Inputs
=========

The build machine had been replaced again, with no build result left. A
clean clone of commit b3367c9 ran ``make signoff FLOW_THREADS=12
SIGNOFF_JOBS=11 LANE_SIGNOFF_JOBS=3`` from 2026-12-22 17:57 UTC. At 19:53,
after the lane's whole run, the clone took commits 945a990 and 788eddb
(the bench case ``+test=fifo_lone`` and the lane's recorded figures). Neither
touches a flow input (RTL, constraints, flow scripts), so the input ledger
kept every result. The figures below are read from the run's logs, reports
and ``build/signoff/stages.log``.

2. Steps
========

The steps and their results are listed below.

==============================  ==============================================
Step                            Result
==============================  ==============================================
Lane to GDS and views           42 minutes (17:57 to 18:39)
Lane whole sign-off (3 jobs,    SIGNOFF PASS, 26 checks passed, in 73
beside the top's flow)          minutes; setup +23.5 ps at SS, hold +11.8 ps
                                at FF, die 6,992.7 um2, 25,896 cells; with
                                ``--record`` it wrote the five bench figures
                                that make-signoff-01 lacked into
                                ``runs/signoff.csv`` (signoff-lane-07)
Lane release run (3 jobs, by    SIGNOFF PASS, 27 checks passed, ``record``
hand, beside the top's flow)    among them, in 76 minutes (signoff-lane-08)
Top, synthesis to global route  synthesis 2.0, floorplan 3.0, global
                                placement 12.0, placement repair and
                                legalisation 5.6, tree step 19.4, global route
                                32.6 minutes; after the tree step the flow
                                gives setup -278.5 ps and hold -175.9 ps with
                                placement parasitics, the same figures as
                                make-signoff-01 gave on 12 threads
Top, route stage                81 minutes, 0 violations after the fifth
                                pass; extracted setup -267.5 ps with the
                                transmit outputs, hold +10.1 ps
Swaps on the extracted wires    -161.0 ps with the transmit outputs left out;
                                281 swaps, -112.2 ps (as make-signoff-01)
Route repair run alone          capture clock delays on 10 leaf nets, the
                                worst endpoint lane 3's discard counter bit
                                31 (-112.2 ps, 2 stages); after them the
                                counter's bits 31, 30 and 28 still missed
                                (-49.1, -32.8, -9.8 ps), with no room at their
                                launching side, which is the counter itself;
                                design repair 59 buffers and 1 resize on 38
                                slew misses, 21 hold buffers, 97 cells added,
                                155 nets changed; the wires of 38,906 nets
                                cleared and routed again from the guides,
                                15,448 violations after the first pass and 0
                                after the eighth; then hold +1.6 ps, no slew or
                                capacitance miss; about 70 minutes
Swaps again                     -8.5 ps before, 6 swaps, +0.1 ps with the wires
                                as extracted and the transmit outputs left out
Fill, final report, GDS         done at 22:55
==============================  ==============================================

3. Setup after global routing
=============================

While the detailed route ran, a separate session on one thread read
``5_1_grt.odb`` with its SDC, the slow views and the global routes'
parasitics, and listed the worst ``core_clk`` endpoints with the places of
their cells. The four groups below cover the worst 40 endpoints.

==================================================  ========  ==================
Path (x of start and end, um)                       Slack     Cause
==================================================  ========  ==================
``u_mem_access.counter_index_q`` to ``read_data``   -221.7    the counter copies
(132 to 149)                                                  and the first mux
                                                              gates stand beside
                                                              the counters at x =
                                                              409; the select
                                                              runs there and back
``u_tx_credit.credits`` to                          -170.8    the grant logic
``u_transmit.grant_valid_q`` (128 to 327)                     stands at x = 409,
                                                              beside the lanes'
                                                              spike requests
``u_streamer.issue_bank`` to ``u_ring.pending``     -158.4    the streamer at the
(97 to 394)                                                   banks, the line
                                                              buffer in the band
``g_lane[5].u_stage.discard_count[2]`` to bit 31    -154.9    the counter's bits
(408 to 163)                                                  stand apart, so the
                                                              carry crosses the
                                                              tile
==================================================  ========  ==================

Global-route repair places some of its long-wire buffers in the strip of
rows under the lanes (y below 6.2 um), the nearest free rows to a point over
a lane: 30 of its 543 wire buffers stand there, and 24 of the 454 failing
endpoints pass through one, each with a detour of about 160 um. The worst
path without such a detour is -158.4 ps, so the detours are not the main
cause.

A placement-stage trial in the same scratch session moved each discard
counter to its staging unit and the counter copies to the read registers
(the mechanism of the flags move) on ``3_3_place_gp.odb``, then ran design
and setup repair. Repair then inserted 1,356 buffers in 613 nets instead of
208 in 100, and with placement parasitics the discard counter of lane 5 came
to +5.9 ps instead of +64.0 and the counter read to +161.6 instead of
+189.2. Moved copies had already kept tile-23's detailed route from
converging. The trial was not adopted.

4. Sign-off of the top
======================

The top's whole sign-off run that ``make signoff`` started at 22:55 failed
its slack and electrical checks only because the pending rows of both no
longer matched a miss ("nothing fails under the pending row"). It was
stopped at 23:14, both rows were removed from ``signoff/pending``, and a
second whole run (signoff-tile-08, 11 jobs, ``--record``, output
``build/signoff/npe_tile.whole2``) started on the same database. The
results below are those it had printed when these files were committed; its
drc and mutant checks had not finished, and it was stopped by the end of the
session.

==================  ==========================================================
Check               Result
==================  ==========================================================
slack               PASS, 39 items: setup at ``func`` SS +0.1 ps, TT +90.9,
                    FF +101.2 ps; ``shift`` +3,764.2 ps at SS; hold +10.7 ps
                    (SS), +1.4 (TT), +1.6 ps (FF)
electrical          PASS, 13 items: no slew or capacitance miss
lvs                 FAIL, 6 of 7: 4 M2 wire ends of the database are missing
                    from the GDS (nets ``_00421_``, ``_01372_``, ``_03905_``,
                    ``_04555_``)
routing             FAIL, 5 of 21: the database has no wire patch, and the
                    wire DRC reports 20,132 Min_Area misses on M2 and 4,798
                    corner-spacing misses on M2 to M6, with a few end-of-line
                    and spacing misses; signoff notes that
                    ``extract_parasitics`` drops patches, and
                    ``route_repair_run.tcl`` writes the repaired database
                    after its last extraction
ir                  PASS
others              PASS: size, placement, structure, design, grid, equiv,
                    parasitics, corners, crossings, coverage, exceptions,
                    clocks, constrained, sdc, bench, power, gatesim, macros
==================  ==========================================================

Each missing shape lies 3 nm before a wire end that the DEF writes with an
extension of 0 (for ``_04555_``: ``VIA23 ( 128820 * ) ( 128817 * 0 )``). The
DEF holds 8,694 wire ends of that form and only four are missing, so the
cause is not yet known. The own checks that ``make signoff`` ran after the
first sign-off run had reached ``fourstate`` and ``scan-shift-lane`` (both
pass) when the session ended.

The flow's +0.1 ps and signoff's +0.1 ps agree, which leaves no margin: any
change to the top's placement has to be judged again. The missing patches
also mean that the timing above was read without them; written before the
extraction, the database keeps the same wires with their patches, whose
effect on slack was not measured.

5. Not adopted
==============

The discard counter's carry registered at bit 16 (the lower half shown a
cycle late, so a read stays exact) was synthesized and taken to the tree step
in a scratch build on 3 threads. It was stopped in global routing, once the
sign-off run showed the top meeting setup without it, and no figure of it
beyond the tree step (setup met with placement parasitics, +1.3 ps at the
tree step's repair) was taken. The bench phase written for it stays: the
last phase of ``+test=reset_pe`` counts 66,560 discards exactly.
