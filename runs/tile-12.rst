==================================================
tile-12: global route passes, detailed route stops
==================================================

1. Inputs
=========

The clock-tree database of tile-11, and the flow of commit 259df65, "Free M6
and M7 of the pin-access reserve at the top's global route". Only the global
route and the detailed route were run, as ORFS steps.

2. Global route
===============

The platform reserves 25% of every layer for the detailed router. At the top
M6 and M7 carry no cell, SRAM or lane pins, so the reserve there was lowered
to 10% (``flow/npe_tile/global_route.tcl``). The overflow of tile-11, one
track in 21 gcells, was on M6 and M2 to M4 at 9% mean use.

.. table:: Global route, tile-11 against tile-12

   ======================  ==================  ==================
   Figure                  tile-11             tile-12
   ======================  ==================  ==================
   Overflow                21 gcells           0
   Extra passes            30 (all)            13
   Wire length             635,722 um          584,259 um
   M6 use                  16.36%              16.31%
   Step time               23.5 min            15.1 min
   ======================  ==================  ==================

The step's report gave a worst setup slack of -276.7 ps and a total of
-96,349 ps, with global-route parasitics and both corners loaded in one
session. Antenna repair found no violation.

3. Detailed route
=================

Detailed routing stopped 9 minutes in, at 10% of its first pass:

.. code-block:: text

   Failed to find a path between pin u_pop.u_ram/rd_out[4] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net13755 in worker of
     routeBox ( 127680 127680 ) ( 131670 131670 ).
   Error: detail_route.tcl, 54 DRT-0255

All six pins without a path belong to the population table ``u_pop``. Its pins
are on M4 at the west edge, and it stood in R0 with that edge 8 um from the
back of bank 3, a gap that also held 617 cells, most of them hold buffers for
the table's inputs. Every net of the table had to leave through that gap,
while its lookup logic lies east and south of it. The table is now mirrored
(MY), so that its pins face east toward that logic and the FIFO band, with
the 4 um pin keep-out on that side.

4. Forwarded clock and root padding
===================================

The tile-11 tree was timed again with the slow corner alone, in one
OpenROAD session with placement parasitics and M5's resistance on clock
wires, as the flow estimates them. The rising edge of ``core_clk`` reached
the transmit flops at 772.8 ps, and the falling edge reached the forwarding
inverter at 747.2 ps after its own edge. The 292 ps between the edges seen in
tile-10 came from timing both corners in one session. The three padding
stages built on that figure put ``tx_clk`` late, which gave a worst hold slack
of -36.7 ps at ``tx_data[17]`` against a worst setup slack of +171.7 ps on the
transmit outputs. The tree step therefore no longer pads ``tx_clk``, and the
link ECO (``make tile-eco``) centres it on the routed tile.

The same session showed the root pad of ``core_clk`` at 61.6 ps, put in
although the tree alone was above 600 ps. The tree step now pads the root
only below the target. The worst ``core_clk`` setup path in that session,
-160.2 ps, ran from lane 7's write side (clock at 760.6 ps) to the line ring
(577.5 ps), so 183 ps of it is skew (W7).

5. Not checked
==============

No path report of the detailed-route database exists, since the step
stopped. Whether the FIFO macros' pins, which face west 4 um from their
keep-out, route cleanly was not reached either.
