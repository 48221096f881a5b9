======================================================================
make-signoff-05: make signoff from a clean clone of a7116f4, top FAIL
======================================================================

1. Inputs
=========

A clean clone of commit a7116f4 (the link strip in trace order, 60
congestion iterations for the top's global route) in a new build folder ran
``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=11 LANE_SIGNOFF_JOBS=3`` from
08:42 UTC. CI of commit 88a4d3a ran beside it from 10:05.

2. Results so far
=================

The figures below were read from the run's logs at 11:40 UTC, while the
top's route repair was in its detailed route.

==============================  ==============================================
Step                            Result
==============================  ==============================================
Lane to GDS and views           47 minutes (08:42 to 09:29)
Lane whole sign-off (3 jobs)    SIGNOFF PASS, 26 checks passed, setup +23.5 ps
                                at SS, hold +11.8 ps at FF (signoff-lane-12),
                                ended 10:34
Top global placement            13 minutes; scan chain 20 2,793.8 um
Top tree step                   13 minutes
Top global route                no overflow (28 minutes)
Top route stage                 50 minutes, 0 antenna violations
Swaps on the extracted wires    setup at SS -170.5 ps before, 219 swaps,
                                -57.2 ps after (transmit outputs left out);
                                make-signoff-02 gave -161.0 and -112.2 ps
Route repair                    latest ``core_clk`` register arrival 709.0 ps;
                                66 cells added, 114 nets changed, the wires
                                of 38,963 nets cleared for a new detailed
                                route, 3,346 violations at 30% of its first
                                pass
==============================  ==============================================

3. End of the run
=================

The top's GDS came at 12:46 UTC, its whole run ended at 13:28, the own
checks at 13:44, and the hand-off views were written and read back
(``handoff_check: PASS``). ``signoff_summary.sh`` gives:

.. code-block:: text

   npe_lane: SIGNOFF PASS
   npe_tile: SIGNOFF FAIL
     fail     slack: setup/func/SS
     fail     clocks: slew/func/TT, slew/shift/TT
     fail     electrical: slew/func/SS, slew/func/TT, slew/func/FF, ...
   clock-insertion: FAIL
   flat-timing: FAIL

The top misses setup at SS by 33.9 ps (make-signoff-03: +0.07 ps), with
hold +5.0 ps, and one pin over the slew limit at every corner
(``wire14557/A``, 332.8 ps against 320 at SS). Flat timing gives the same
setup miss. The clock insertion check gives ``core_clk`` up to 668.4 ps at
``u_evf2.u_ram/wclk`` and 111.3 ps of skew (make-signoff-03: 689.6 and
137.3 ps), and ``pe_clk6`` and ``pe_clk7`` at 550.0 and 549.0 ps. Four-state
simulation, scan shift at both levels, SLVT share and the link report pass.
The figures of the run were read from its summary and reports only; the
failing paths were not analysed before the session ended. The released
databases stay make-signoff-03's.
