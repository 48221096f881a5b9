======================================================================
make-signoff-01: make signoff from a clean clone, stopped at landing
======================================================================

1. Inputs
=========

A clean clone of commit 6cb5273 on the replaced build machine (every
earlier build result was gone with the old machine), ``make signoff
FLOW_THREADS=12 SIGNOFF_JOBS=11 LANE_SIGNOFF_JOBS=3``, started
2026-12-22 12:58 UTC. A CI run from a clean clone ran beside it for 21
minutes. The figures below are read from its logs and
``build/signoff/stages.log``.

2. Steps
========

==============================  ==============================================
Step                            Result
==============================  ==============================================
Lane to GDS and views           48 minutes (12:58 to 13:46); global
                                placement 4.4 minutes, detailed route 24.5
Lane whole sign-off (3 jobs,    57 minutes beside the top's flow; 26 checks
beside the top's flow)          pass, setup +23.5 ps at SS and hold +11.8 ps
                                at FF, die 6,992.7 um2, 25,896 cells, the same
                                figures as signoff-lane-04; verdict FAIL on
                                ``record`` alone: five new bench figures (W1,
                                W2) are not in ``runs/signoff.csv``, since the
                                recipe of 6cb5273 ran without ``--record``
                                (added in the next commit)
Top, synthesis to global route  synthesis 1.6, floorplan 2.3, placement 16.5,
                                tree step 12.9, global route 24.8 minutes; no
                                overflow (0 / 0 / 0); after the tree step,
                                with placement parasitics, setup -278.5 ps
                                and hold -175.9 ps as the flow's report gives
                                them, transmit ports included
Top, route stage                64 minutes on 12 threads, 0 violations;
                                extracted: setup -267.5 ps (transmit outputs
                                included), hold +10.1 ps, 79 slew misses
Swaps on the extracted wires    setup at SS -161.0 ps with the transmit
                                outputs left out; 281 swaps, -112.2 ps
                                (tile-24 on tile-22's wires: -235.9 to
                                -68.1 ps, 248 swaps)
Route repair run alone          capture clock delays: 10 chains, the worst
                                endpoint a discard counter of lane 3
                                (-112.2 ps, 2 stages); design repair 59
                                buffers and 1 resize on 38 slew misses; 21
                                hold buffers; 97 cells added, 155 nets
                                changed, wires of 38,906 nets cleared; its
                                detailed route was at 40% of its first pass
                                (8,737 violations) at 16:39 and was stopped
                                by the end of the session
==============================  ==============================================

The top's placement differs from tile-22's: the swaps started from -161.0
instead of -235.9 ps and ended at -112.2 instead of -68.1 ps. tile-22 ran on
14 threads and an earlier flow commit; the cause was not looked into.

3. What was not done
====================

The route repair's detailed route, the second swaps, fill to GDS, the top's
whole sign-off run, the own checks and the hand-off views did not run. The
results up to the swapped checkpoint stay in the clone's build folder with
their input ledger and step stamps, so ``make signoff`` started again there
with the same thread count goes on from the route repair.
