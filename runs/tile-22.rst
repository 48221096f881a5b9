=====================================================================
tile-22: flags beside staging, middle clock pin, 24 taps, to GDS
=====================================================================

1. Inputs
=========

The tile RTL of commit 6144a98: each lane's FIFO flags unit counts staging's
own writes and registers the write side's synchronized read pointer, and the
core counters are registered at the counter read mux. The flow of the
commits up to f1ade1a, run in a variant folder of its own (``t22``) against
the routed views of lane-07:

* floorplan: ``core_clk`` pin in the middle of the north edge, M7 straps at
  5.4 um (6efd04c);
* placement: each flags unit moved to its staging unit after global
  placement (d0e2d44);
* tree: 24 trunk taps, the builder's buffers moved to their loads (6efd04c);
* global route: 5% of M6 reserved (e73a0e1), the output ports held to the
  cells' slew limit and far scan outputs buffered at their pins (0b724cb,
  f1ade1a);
* route: the route repair was left out (``ROUTE_REPAIR=0``) to fit the
  session's time; the committed flow runs it.

Placement ran on 12 threads, the tree step and global routing on 12, the
detailed route on 14.

2. Results
==========

==========================  ================================================
Step                        Result
==========================  ================================================
Synthesis                   32,931 cells
Global placement            weighted congestion 1.163; flags units moved,
                            0 to 127 gates a lane, the farthest by 345 um
Placement repair            -210.3 ps at the start (the write side's Gray
                            pointer), -20.1 ps at the end (``tx_data[10]``,
                            which the link ECO handles)
Tree step                   24 taps with 0 to 896 registers; registers 505.6
                            to 598.4 ps after tap padding (placement
                            parasitics), root padded by 2 stages to a mean
                            of 600 ps; setup repair -113.5 to -3.0 ps
                            (``scan_out[20]``); 2,356 hold buffers, to
                            +15.0 ps
Global route                first attempt: overflow 2 on M6 after 30 extra
                            iterations (GRT-0116), with 10% of M6 reserved;
                            second: setup repair on the global routes
                            stopped with GRT-0229; third: the pin buffers
                            made in odb stopped the repair with EST-0104;
                            fourth: no overflow, 639,400 um of wire, 4
                            scan outputs buffered at their pins, 193 buffers
                            for slew, 309 for hold
==========================  ================================================
Detailed route              15,037 violations after the first pass, 2,236
                            after the second, 0 after the seventh; 56
                            minutes on 14 threads
Route repair                left out (``ROUTE_REPAIR=0``)
Final report                setup -287.8 ps, TNS -24,983 ps (both corners
                            in one session, the transmit outputs included)
==========================  ================================================

Sign-off's figures are in signoff-tile-05: setup -235.9 ps at SS on 325
endpoints, hold met at every corner, 55 slew misses, IR drop 1.61%, and
the clocks, routing and lvs checks pass.

3. Diagnosis
============

Against tile-19, the staging loop no longer binds: the flags stand beside
their staging units, the tree step's setup repair ended at -3.0 ps (tile-19:
-79.6), and clock slew, port skew, IR drop, routing and lvs pass. The middle
pin and 24 taps brought the registers to 505.6 to 598.4 ps in the tree
step, but after extraction neighbouring taps differ by up to 136 ps, since
the padding was chosen on placement parasitics; the worst paths now cross
tap boundaries (the transmit round robin, the counter read, the line
buffer's pending masks). The next step is to pad the taps on extracted or
global-route parasitics, or to hang each tap's padding on the routed trunk
in a repair stage, and to run the route repair again for the 55 slew
misses.
