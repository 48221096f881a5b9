=====================================================================
tile-25: the route repair run alone on tile-24, with capture delays
=====================================================================

1. Inputs
=========

tile-24's swapped database, copied as the checkpoint ``5_2_route_vt.odb``
into a variant folder of its own (``t25``), then the route repair run alone
(``make tile-route-repair`` of commit 1486441: ``route_repair_run.tcl`` with
``ROUTE_REPAIR_DESIGN=1``, ``ROUTE_REPAIR_SETUP=1``, ``ROUTE_SLEW_MARGIN=10``
and the capture clock delays of ``flow/npe_tile/clock_skew.tcl``), the swap
step again on its result (name ``5_2_route_eco_swaps``), then fill, final
report and GDS. The repair session ran on 12 threads for 100 minutes, most of
it the detailed route. The sequence is the one that ``make tile-final`` of
commit 1486441 runs after the route stage.

2. Results
==========

==============================  ==============================================
Step                            Result, from the run's logs
==============================  ==============================================
Capture clock delays, pass 1    chains of BUFx4 in front of 9 leaf nets that
                                clock failing capture flops: discard counter
                                (2 stages), place select (2), line selects on
                                three leaves (2 each), transmit grant (3), two
                                more leaves (2 each), one leaf (1); stages set
                                per endpoint by the slack it needs and the
                                room left at the flop's own outputs, hold and
                                the latest ``core_clk`` register (733.4 ps)
Capture clock delays, pass 2    no chain: the endpoints left (a discard
                                counter -4.9 ps, the transmit grant -13.7,
                                -9.0 and -7.6 ps) had no room at their
                                launching side
Threshold-voltage repair        no gain
Design repair                   71 buffers, 3 cells resized (46 slew misses
                                before)
Hold repair                     19 buffers, hold +5.1 ps in the session
Cells and nets                  108 cells added, 174 nets changed; wires of
                                38,657 nets cleared for a new detailed route
Detailed route                  15,153 violations after the first pass, 0
                                after the last
After the repair (extracted)    hold +1.4 ps, 0 slew and 0 capacitance misses;
                                setup -274.9 ps with the transmit outputs,
                                which the link ECO centres
Swaps again (pick session)      setup -20.9 ps at SS with the transmit outputs
                                left out; 10 swaps, -20.9 ps after them
Fill, final report, GDS         done
==============================  ==============================================

The worst paths left are the transmit grant through the credit count and a
lane's discard counter, both with their capture clock already delayed as far
as their launching side allows. Against tile-24 the worst setup path at SS
went from -68.1 to -20.9 ps, and the slew misses of the repair session from
46 to 0.

3. Attempts inside the run
==========================

==============================  ==============================================
Attempt                         Outcome
==============================  ==============================================
Repair run alone, the database  the detailed route of the new session routed
wires kept                      every net again over the old wires: 560,000
                                violations a fifth of the way through its
                                first pass; stopped. The repair now clears the
                                signal wires and routes from the guides
                                (FLW-0988).
Tap balance by database edits   the parasitics read for the other nets no
(``tap_balance.tcl``)           longer matched the database (EST-0104); the
                                script was removed, and the capture delays of
                                ``clock_skew.tcl`` made with ``insert_buffer``
                                took its place
==============================  ==============================================

4. What was not done
====================

Signoff's whole run on tile-25 was prepared but did not start: the build
machine was replaced before it, and the database, its logs and its GDS were
lost with it. The figures above were read from the run's logs while the
machine stood; no sign-off figure exists for tile-25. ``make signoff`` of
commit 56a1fd1 builds the same sequence from a clean checkout (run
make-signoff-01).
